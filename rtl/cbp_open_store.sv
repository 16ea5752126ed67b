// Open-sector store: banks of four 64-bit macros shared by the write path and the readout lane.
module cbp_open_store #(
  parameter int NUM_STREAMS = 48
) (
  input  logic                            clk,
  input  logic                            rst,

  // WRITE PATH
  input  logic                            read_access,
  input  logic [1:0]                      read_bank,
  input  logic [7:0]                      read_address,
  input  logic                            store_write,
  input  logic [1:0]                      store_bank,
  input  logic [7:0]                      store_address,
  input  logic [255:0]                    store_data,

  // READOUT LANE
  input  logic [1:0]                      lane_read,
  input  logic [3:0]                      lane_bank,
  input  logic [15:0]                     lane_address,

  output logic [256*(NUM_STREAMS/16)-1:0] bank_read_data
);

  localparam int BANKS = NUM_STREAMS / 16;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       write_access;
    logic       path_read;
    logic       path_access;
    logic [1:0] lane_access;
    logic       select;
    logic [7:0] address;

    assign write_access = store_write & (store_bank == 2'(bank));
    assign path_read = read_access & (read_bank == 2'(bank));
    assign path_access = write_access | path_read;
    assign lane_access[0] = lane_read[0] & (lane_bank[1:0] == 2'(bank));
    assign lane_access[1] = lane_read[1] & (lane_bank[3:2] == 2'(bank));
    assign select = path_access | (|lane_access);

    always_comb begin
      address = lane_address[15:8];
      if (write_access) begin
        address = store_address;
      end else if (path_read) begin
        address = read_address;
      end else if (lane_access[0]) begin
        address = lane_address[7:0];
      end
    end

    for (genvar part = 0; part < 4; part++) begin : g_macro
      cbp_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (select),
        .we    (write_access),
        .addr  (address),
        .wdata (store_data[64*part +: 64]),
        .rdata (bank_read_data[256*bank + 64*part +: 64])
      );
    end

    // The write path has priority, and the readout lane never asks for a
    // bank that the write path or its other read port uses.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(path_access & (|lane_access)));
        assert (!(write_access & path_read));
        assert (!(&lane_access));
      end
    end
  end

endmodule
