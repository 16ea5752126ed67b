Paired equivalence proof
========================

CI proves the last netlist of the flow equal to the RTL. The first job followed the usual recipe: a
word-level reference from the RTL, with the registers of the two designs free to match in any way,
and the synthesis stages as hints. On the full design it gave no answer in the time that CI has.

Runs
----

=========================================== ============ ========== ==================================
Job                                         Netlist      Time       Result
=========================================== ============ ========== ==================================
Free registers, no reset named              41,762 cells 6 min 13 s no answer, asks for the resets
Free registers, resets held 16 cycles       41,762 cells 9 min      stopped with no answer
Free registers, no inferred clock gates     47,459 cells 17 min     stopped with no answer
Paired registers, word-level golden         37,590 cells 15 s       equivalent
Paired, one AND2 changed to OR2             37,590 cells 15 s       not equivalent, exit 1
=========================================== ============ ========== ==================================

The checker's verdict lines are kept with the tools' log excerpts.

Cause and fix
-------------

With free registers the checker has to find the relation between some 10,000 registers of each
design before it can compare any logic, and the CRC combiners give it deep XOR cones. Synthesis
keeps every register under its RTL name, so no search is needed. Synthesis now writes its own
word-level reading of the RTL (``words.v``), whose flip-flops carry the netlist's names, and the job
pairs every register with its namesake.

That file cannot be written beside inferred clock gates, so synthesis no longer infers them. The RTL
gates its registers of 16 bits or more through its own clock gate wrapper, and those gates stay.

The paired job on the placed and stitched netlist of the first CI run on the full design also
passed, in 13 seconds.

Unchecked
---------

- The RTL changed between the free-register runs and the paired ones (the sector guard was
  rebuilt), so the times are not from one netlist.
- The paired proof trusts synthesis's register record for registers that it merged or found
  constant. Sign-off's own RTL check covers that point independently.
