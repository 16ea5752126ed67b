// Open-sector store: banks of four 64-bit macros shared by the write path and the readout lane.
module cbp_open_store #(
  parameter int NUM_STREAMS = 64
) (
  input  logic                            clk,
  input  logic                            rst,

  // WRITE PATH
  input  logic [NUM_STREAMS/16-1:0]       read_banks,
  input  logic [7:0]                      read_address,
  input  logic [NUM_STREAMS/16-1:0]       store_banks,
  input  logic [7:0]                      store_address,
  input  logic [255:0]                    store_data,

  // READOUT LANE
  input  logic [NUM_STREAMS/16-1:0]       lane_access,
  input  logic [8*(NUM_STREAMS/16)-1:0]   lane_address,

  output logic [256*(NUM_STREAMS/16)-1:0] bank_read_data
);

  localparam int BANKS = NUM_STREAMS / 16;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       write_access;
    logic       path_read;
    logic       path_access;
    logic       lane_read;
    logic       select;
    logic [7:0] address;

    assign write_access = store_banks[bank];
    assign path_read = read_banks[bank];
    assign path_access = write_access | path_read;
    assign lane_read = lane_access[bank];
    assign select = path_access | lane_read;

    always_comb begin
      address = lane_address[8*bank +: 8];
      if (write_access) begin
        address = store_address;
      end else if (path_read) begin
        address = read_address;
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
    // bank that the write path uses.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(path_access & lane_read));
        assert (!(write_access & path_read));
      end
    end
  end

endmodule
