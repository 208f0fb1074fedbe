// Credit bank register file

module cps_rf_credit #(
  parameter  int CREDIT_BANKS = 4,
  localparam int BANK_BITS    = (CREDIT_BANKS == 2) ? 1 : (CREDIT_BANKS == 4) ? 2 : 3,
  localparam int ENTRY_BITS   = 8 - BANK_BITS
) (
  input  logic                  clk,

  input  logic                  read_enable,
  input  logic [ENTRY_BITS-1:0] read_address,
  output logic [36:0]           read_data,

  input  logic                  write_enable,
  input  logic [ENTRY_BITS-1:0] write_address,
  input  logic [36:0]           write_data
);

  // Two banks take the 128-word shape, four the 64-word and eight the 32-word.
  // Bits above the 37-bit word are written 0 and never read.
  if (CREDIT_BANKS == 2) begin : shape_128x64
    logic [63:0] macro_read_data;

    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (macro_read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  ({27'd0, write_data}),
      .wmask_in  ({64{1'b1}})
    );

    assign read_data = macro_read_data[36:0];
  end else if (CREDIT_BANKS == 4) begin : shape_64x64
    logic [63:0] macro_read_data;

    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (macro_read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  ({27'd0, write_data}),
      .wmask_in  ({64{1'b1}})
    );

    assign read_data = macro_read_data[36:0];
  end else if (CREDIT_BANKS == 8) begin : shape_32x46
    logic [45:0] macro_read_data;

    fakeregfile_32x46 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (macro_read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  ({9'd0, write_data}),
      .wmask_in  ({46{1'b1}})
    );

    assign read_data = macro_read_data[36:0];
  end

endmodule
