// Credit return accumulator

module cps_credit_accumulator #(
  parameter  int CREDIT_BANKS = 4,
  localparam int BANK_BITS    = (CREDIT_BANKS == 2) ? 1 : (CREDIT_BANKS == 4) ? 2 : 3,
  localparam int ENTRY_BITS   = 8 - BANK_BITS,
  localparam int ENTRIES      = 1 << ENTRY_BITS
) (
  input  logic                                    clk,
  input  logic                                    scan_en,
  input  logic                                    rst,
  input  logic                                    wipe,
  input  logic                                    live,

  // credit return pins
  input  logic                                    crd0_valid,
  input  logic [7:0]                              crd0_window,
  input  logic [16:0]                             crd0_count,
  input  logic                                    crd1_valid,
  input  logic [7:0]                              crd1_window,
  input  logic [16:0]                             crd1_count,

  // entry read and cleared by each bank's stage R
  input  logic [CREDIT_BANKS-1:0]                 take_valid,
  input  logic [CREDIT_BANKS-1:0][ENTRY_BITS-1:0] take_entry,
  output logic [CREDIT_BANKS-1:0][16:0]           take_amount,

  // entries holding returned credits
  output logic [CREDIT_BANKS-1:0][ENTRIES-1:0]    pending
);

  localparam logic [16:0] AMOUNT_MAX = 17'h1ffff;

  // Pin flops
  logic [1:0]       pin_valid;
  logic [1:0][7:0]  pin_window;
  logic [1:0][16:0] pin_count;

  // Read stage
  logic [1:0]       read_valid;
  logic [1:0][16:0] read_base;

  // Add stage
  logic [1:0]       add_clk;
  logic [1:0]       add_valid;
  logic             add_same;
  logic [1:0][7:0]  add_window;
  logic [1:0][16:0] add_count;
  logic [1:0][16:0] add_base;
  logic [1:0]       add_taken;
  logic [18:0]      add_total0;
  logic [18:0]      add_total1;
  logic [1:0][16:0] add_sum;
  logic [1:0]       add_write;

  // Rows, organised by bank
  logic [16:0] stored [CREDIT_BANKS][ENTRIES];

  // Capture the returns beside their pins
  always_ff @(posedge clk) begin
    pin_valid[0]  <= crd0_valid & live;
    pin_window[0] <= crd0_window;
    pin_count[0]  <= crd0_count;
    pin_valid[1]  <= crd1_valid & live;
    pin_window[1] <= crd1_window;
    pin_count[1]  <= crd1_count;
  end

  // Read each return's entry as it will be after this edge: forward the
  // writes of the add stage and the clear of a bank's stage R
  for (genvar port = 0; port < 2; port++) begin : read_stage
    logic [BANK_BITS-1:0]  bank;
    logic [ENTRY_BITS-1:0] entry;
    logic [7:0]            window;
    logic [16:0]           count;
    logic [16:0]           base;

    assign bank  = pin_window[port][BANK_BITS-1:0];
    assign entry = pin_window[port][7:BANK_BITS];

    assign read_valid[port] = pin_valid[port] & (pin_count[port] != 17'd0);

    always_comb begin
      if (add_write[0] && add_window[0] == pin_window[port]) begin
        read_base[port] = add_sum[0];
      end else if (add_write[1] && add_window[1] == pin_window[port]) begin
        read_base[port] = add_sum[1];
      end else if (take_valid[bank] && take_entry[bank] == entry) begin
        read_base[port] = 17'd0;
      end else begin
        read_base[port] = stored[bank][entry];
      end
    end

    cps_clock_gate u_gate_add (
      .clk         (clk),
      .enable      (read_valid[port]),
      .test_enable (scan_en),
      .gated_clk   (add_clk[port])
    );

    always_ff @(posedge add_clk[port]) begin
      window <= pin_window[port];
      count  <= pin_count[port];
      base   <= read_base[port];
    end

    assign add_window[port] = window;
    assign add_count[port]  = count;
    assign add_base[port]   = base;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 2'b00;
      add_same  <= 1'b0;
    end else begin
      add_valid <= read_valid;
      add_same  <= read_valid[0] & read_valid[1] & (pin_window[0] == pin_window[1]);
    end
  end

  // Start from zero when stage R takes the entry in this same cycle
  for (genvar port = 0; port < 2; port++) begin : add_stage
    logic [BANK_BITS-1:0]  bank;
    logic [ENTRY_BITS-1:0] entry;

    assign bank  = add_window[port][BANK_BITS-1:0];
    assign entry = add_window[port][7:BANK_BITS];

    assign add_taken[port] = take_valid[bank] & (take_entry[bank] == entry);
  end

  // Add and saturate; two returns to one window add in port 0's path
  assign add_total0 = {2'b00, add_taken[0] ? 17'd0 : add_base[0]}
                    + {2'b00, add_count[0]}
                    + {2'b00, add_same ? add_count[1] : 17'd0};
  assign add_total1 = {2'b00, add_taken[1] ? 17'd0 : add_base[1]}
                    + {2'b00, add_count[1]};

  assign add_sum[0] = (add_total0[18:17] != 2'b00) ? AMOUNT_MAX : add_total0[16:0];
  assign add_sum[1] = (add_total1[18:17] != 2'b00) ? AMOUNT_MAX : add_total1[16:0];

  assign add_write[0] = add_valid[0];
  assign add_write[1] = add_valid[1] & ~add_same;

  // Each row is written by a return, cleared when taken, and wiped. The
  // wipe only opens the clock gate: it lasts two cycles and more, and the
  // add stage is empty after its first.
  for (genvar bank = 0; bank < CREDIT_BANKS; bank++) begin : bank_rows
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : row
      localparam logic [7:0] WINDOW = 8'((entry << BANK_BITS) | bank);

      logic        hit0;
      logic        hit1;
      logic        taken;
      logic        row_clk;
      logic [16:0] amount;
      logic        marker;

      assign hit0  = add_write[0] & (add_window[0] == WINDOW);
      assign hit1  = add_write[1] & (add_window[1] == WINDOW);
      assign taken = take_valid[bank] & (take_entry[bank] == ENTRY_BITS'(entry));

      cps_clock_gate u_gate (
        .clk         (clk),
        .enable      (wipe | hit0 | hit1 | taken),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        amount <= ({17{hit0}} & add_sum[0]) | ({17{hit1}} & add_sum[1]);
        marker <= hit0 | hit1;
      end

      assign stored[bank][entry]  = amount;
      assign pending[bank][entry] = marker;
    end

    assign take_amount[bank] = stored[bank][take_entry[bank]];
  end

endmodule
