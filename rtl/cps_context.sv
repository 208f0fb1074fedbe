// Window context copy

module cps_context (
  input  logic        clk,
  input  logic        rst,

  // initialization sweep
  input  logic        init_busy,
  input  logic [7:0]  init_index,

  // push read, asked in the cycle before the access
  input  logic        push_read,
  input  logic [7:0]  push_window,

  // configuration write and read, asked until granted
  input  logic        config_write,
  input  logic        config_read,
  input  logic [7:0]  config_window,
  input  logic [55:0] config_data,
  output logic        config_grant,
  output logic        config_read_done,

  // last word read, in the layout of configuration word 1
  output logic [55:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [55:0] write_data_q;
  logic        config_read_q;
  logic        reading_q;
  logic        config_reading_q;
  logic [63:0] macro_data;

  // Pick the access for the next edge. The sweep comes first, then the
  // push read, which is asked at most every other cycle, so a configuration
  // access waits one cycle at most.
  assign config_grant = !init_busy & !push_read & (config_write | config_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      config_read_q <= 1'b0;
    end else begin
      enable_q <= init_busy | push_read | config_grant;
      write_q <= init_busy | (config_grant & config_write);
      config_read_q <= config_grant & !config_write;
    end
  end

  always_ff @(posedge clk) begin
    if (init_busy) begin
      address_q <= init_index;
      write_data_q <= '0;
    end else if (push_read) begin
      address_q <= push_window;
    end else begin
      address_q <= config_window;
      write_data_q <= config_data;
    end
  end

  cps_sram_256x64 u_macro (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data ({8'h00, write_data_q}),
    .read_data  (macro_data)
  );

  // Register the word read
  always_ff @(posedge clk) begin
    if (rst) begin
      reading_q <= 1'b0;
      config_reading_q <= 1'b0;
      config_read_done <= 1'b0;
    end else begin
      reading_q <= enable_q & !write_q;
      config_reading_q <= config_read_q;
      config_read_done <= config_reading_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reading_q) begin
      read_data <= macro_data[55:0];
    end
  end

endmodule
