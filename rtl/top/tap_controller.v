module tap_controller (
  input tck,
  input rst_n,
  input core_reset_n,
  input tms,
  input tdi,
  output tdo,
  output tdo_en,
  output bist_enable,
  input bist_done,
  input [18:0] bist_fail
);

  localparam [3:0] TEST_LOGIC_RESET = 4'hf;
  localparam [3:0] RUN_TEST_IDLE = 4'hc;
  localparam [3:0] SELECT_DR = 4'h7;
  localparam [3:0] CAPTURE_DR = 4'h6;
  localparam [3:0] SHIFT_DR = 4'h2;
  localparam [3:0] EXIT1_DR = 4'h1;
  localparam [3:0] PAUSE_DR = 4'h3;
  localparam [3:0] EXIT2_DR = 4'h0;
  localparam [3:0] UPDATE_DR = 4'h5;
  localparam [3:0] SELECT_IR = 4'h4;
  localparam [3:0] CAPTURE_IR = 4'he;
  localparam [3:0] SHIFT_IR = 4'ha;
  localparam [3:0] EXIT1_IR = 4'h9;
  localparam [3:0] PAUSE_IR = 4'hb;
  localparam [3:0] EXIT2_IR = 4'h8;
  localparam [3:0] UPDATE_IR = 4'hd;

  localparam [3:0] IDCODE = 4'b0001;
  localparam [3:0] BIST_CTRL = 4'b1000;
  localparam [3:0] BIST_STATUS = 4'b1001;
  localparam [31:0] IDCODE_VALUE = 32'h1cca0001;

  // controller
  reg [3:0] state;
  reg [3:0] next_state;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge rst_n) begin
    if (!rst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // instruction register
  reg [3:0] ir_shift;
  reg [3:0] instruction;

  always @(posedge tck or negedge rst_n) begin
    if (!rst_n)
      ir_shift <= 4'b0001;
    else if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // Update-IR and Test-Logic-Reset act on the falling edge, so they take effect with tck stopped low
  always @(negedge tck or negedge rst_n) begin
    if (!rst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // BIST status, copied when the synchronized done rises
  wire done_tck;
  reg done_seen;
  reg status_done;
  reg [18:0] status_fail;

  cdc_sync #(.WIDTH(1)) u_done_sync (
    .clk(tck),
    .d(bist_done),
    .q(done_tck)
  );

  // a core reset clears the status and masks a done that is still in the synchronizer
  always @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= 1'b1;
      status_done <= 1'b0;
      status_fail <= 19'd0;
    end else if (!core_reset_n) begin
      done_seen <= 1'b1;
      status_done <= 1'b0;
      status_fail <= 19'd0;
    end else begin
      done_seen <= done_tck;
      if (done_tck && !done_seen) begin
        status_done <= 1'b1;
        status_fail <= bist_fail;
      end else if (!done_tck) begin
        status_done <= 1'b0;
      end
    end
  end

  // data registers
  reg [31:0] dr_shift;
  reg enable;
  wire select_idcode = (instruction == IDCODE);
  wire select_control = (instruction == BIST_CTRL);
  wire select_status = (instruction == BIST_STATUS);

  always @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode)
        dr_shift <= IDCODE_VALUE;
      else if (select_control)
        dr_shift <= {31'd0, enable};
      else if (select_status)
        dr_shift <= {12'd0, status_fail, status_done};
      else
        dr_shift <= 32'd0;
    end else if (state == SHIFT_DR) begin
      if (select_idcode)
        dr_shift <= {tdi, dr_shift[31:1]};
      else if (select_status)
        dr_shift <= {12'd0, tdi, dr_shift[19:1]};
      else
        dr_shift <= {31'd0, tdi};
    end
  end

  // BIST enable, updated on the falling edge like the instruction
  always @(negedge tck or negedge rst_n) begin
    if (!rst_n)
      enable <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      enable <= 1'b0;
    else if (state == UPDATE_DR && select_control)
      enable <= dr_shift[0];
  end

  // output on the falling edge
  reg tdo_bit;
  reg tdo_drive;
  wire shifting_ir = (state == SHIFT_IR);
  wire shifting_dr = (state == SHIFT_DR);

  always @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo_bit <= 1'b0;
      tdo_drive <= 1'b0;
    end else begin
      if (shifting_ir)
        tdo_bit <= ir_shift[0];
      else if (shifting_dr)
        tdo_bit <= dr_shift[0];
      tdo_drive <= shifting_ir || shifting_dr;
    end
  end

  assign tdo = tdo_bit;
  assign tdo_en = tdo_drive;
  assign bist_enable = enable;

endmodule
