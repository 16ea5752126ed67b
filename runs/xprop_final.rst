Unknown outputs after reset on the final netlist
================================================

The routed netlist was simulated in four states from an unknown start, with both resets held from
power-up for exactly their minimum lengths (``rst_n`` for 8 clk cycles, ``lite_rst_n`` for 4
lite_clk cycles). Data inputs were driven unknown whenever their valid was low, and ``scan_in`` was
unknown throughout. From the release of the resets on, every falling clk edge checked that the
control outputs were known: ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and the
AXI4-Lite readies and valids, with ``bresp``, ``rresp`` and ``rdata`` while their valid is high and
the egress data while ``m_axis_tvalid`` is high. The run read ID, wrote three registers, set up
stream 0 and sent one 448-byte block, which left as one sector of 16 beats.

The layout and its netlist are those of the run record "Scan shift on the final netlist", commit
2163114 with uncommitted flow edits, stage stamp ``3cac7913``.

Results
-------

Command: ``make check-xprop``, 1.2 s with the netlist already written.

::

    before the first clock edge: s_axis_tready x, m_axis_tvalid x, s_axil_arready x
    resets released after clk cycle 8, control outputs known from the first clk edge
    read of 000: cb010040, response 0
    125 clk cycles checked, 16 egress beats
    XPROP PASS

Every control output was already known at the first edge that sampled the resets, which the
interface description asks for.

The check must reject the netlist in ``tests/cases/xprop_bad`` (``make check-xprop-case``, 0.4 s).
It has a ready flop without reset and an ``arready`` gated by an address bit.

==================== ================================================ ==========
Input                Unknown control outputs                          Result
==================== ================================================ ==========
Bad case             ``s_axis_tready``, ``s_axil_arready``            XPROP FAIL
Final netlist        none                                             XPROP PASS
==================== ================================================ ==========

Unchecked
---------

- The SRAM models start with random contents rather than unknown ones, so an unknown read from
  an unwritten row cannot show.
- Only one block and four register accesses were run. Longer traffic on the netlist is covered by
  the testbench runs of the run record "Guard latency on the routed netlist".
