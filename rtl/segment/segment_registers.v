module segment_registers (
  input clk,
  input rst_n,
  input request_block,
  input cfg_valid,
  input cfg_write,
  input [7:0] cfg_addr,
  input [31:0] cfg_wdata,
  output reg [31:0] cfg_rdata,
  output reg cfg_rvalid,
  input [15:0] sample_index,
  input [3:0] detecting,
  input [3:0] energy,
  input [3:0] searching,
  input settled,
  input warm,
  input [35:0] floors,
  input [15:0] shifts,
  input evt_valid,
  input [3:0] evt_kind,
  output [23:0] nco_step,
  output [3:0] sub_enable,
  output pd_enable,
  output ed_enable,
  output [8:0] ed_offset,
  output [7:0] ed_hyst,
  output [7:0] pd_offset,
  output [8:0] stf_norm,
  output [2:0] stf_run,
  output [8:0] ltf_norm,
  output [8:0] ltf_window,
  output [7:0] end_drop,
  output [7:0] end_margin,
  output [3:0] floor_rise,
  output [7:0] settle,
  output [12:0] hold_limit
);

  localparam [31:0] ID_VALUE = 32'h53470100;

  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_NCO_STEP = 8'h01;
  localparam [7:0] ADDR_CONTROL = 8'h02;
  localparam [7:0] ADDR_ED_LEVEL = 8'h03;
  localparam [7:0] ADDR_PD_LEVEL = 8'h04;
  localparam [7:0] ADDR_LTF_LEVEL = 8'h05;
  localparam [7:0] ADDR_END_LEVEL = 8'h06;
  localparam [7:0] ADDR_FLOOR_CONFIG = 8'h07;
  localparam [7:0] ADDR_HOLD_LIMIT = 8'h08;
  localparam [7:0] ADDR_SAMPLE_INDEX = 8'h09;
  localparam [7:0] ADDR_STATUS = 8'h0a;
  localparam [7:0] ADDR_COUNT_CLEAR = 8'h0b;

  // The request valid, NCO_STEP and the response take rst_n as it comes,
  // because a request can arrive in the first cycle after a reset, the
  // mixer's phase reads the step then, and the response must clear in the
  // first cycle of a reset. The other registers take the reset a cycle late
  // from a register, which keeps rst_n off the long paths.
  reg delayed_reset_n;

  always @(posedge clk) begin
    delayed_reset_n <= rst_n;
  end

  // request stage
  reg request_valid;
  reg request_write;
  reg [7:0] request_addr;
  reg [31:0] request_data;

  always @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= cfg_valid & ~request_block;
  end

  // used only with request_valid, so they need no reset
  always @(posedge clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_data <= cfg_wdata;
  end

  wire write_now = request_valid & request_write;
  wire read_now = request_valid & ~request_write;

  // configuration
  reg [23:0] nco_step_reg;
  reg [5:0] control_reg;
  reg [8:0] ed_offset_reg;
  reg [7:0] ed_hyst_reg;
  reg [7:0] pd_offset_reg;
  reg [8:0] stf_norm_reg;
  reg [2:0] stf_run_reg;
  reg [8:0] ltf_norm_reg;
  reg [8:0] ltf_window_reg;
  reg [7:0] end_drop_reg;
  reg [7:0] end_margin_reg;
  reg [3:0] floor_rise_reg;
  reg [7:0] settle_reg;
  reg [12:0] hold_limit_reg;

  always @(posedge clk) begin
    if (!rst_n)
      nco_step_reg <= 24'd0;
    else if (write_now & (request_addr == ADDR_NCO_STEP))
      nco_step_reg <= request_data[23:0];
  end

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      control_reg <= 6'h3f;
      ed_offset_reg <= 9'd106;
      ed_hyst_reg <= 8'd16;
      pd_offset_reg <= 8'd8;
      stf_norm_reg <= 9'd107;
      stf_run_reg <= 3'd2;
      ltf_norm_reg <= 9'd102;
      ltf_window_reg <= 9'd320;
      end_drop_reg <= 8'd64;
      end_margin_reg <= 8'd12;
      floor_rise_reg <= 4'd2;
      settle_reg <= 8'd16;
      hold_limit_reg <= 13'd7500;
    end else if (write_now) begin
      case (request_addr)
        ADDR_CONTROL: control_reg <= request_data[5:0];
        ADDR_ED_LEVEL: begin
          ed_offset_reg <= request_data[8:0];
          ed_hyst_reg <= request_data[23:16];
        end
        ADDR_PD_LEVEL: begin
          pd_offset_reg <= request_data[7:0];
          stf_norm_reg <= request_data[16:8];
          stf_run_reg <= request_data[26:24];
        end
        ADDR_LTF_LEVEL: begin
          ltf_norm_reg <= request_data[8:0];
          ltf_window_reg <= request_data[24:16];
        end
        ADDR_END_LEVEL: begin
          end_drop_reg <= request_data[7:0];
          end_margin_reg <= request_data[23:16];
        end
        ADDR_FLOOR_CONFIG: begin
          floor_rise_reg <= request_data[3:0];
          settle_reg <= request_data[15:8];
        end
        ADDR_HOLD_LIMIT: hold_limit_reg <= request_data[12:0];
        default: ;
      endcase
    end
  end

  // event counters, cleared by a write to COUNT_CLEAR
  wire count_clear = write_now & (request_addr == ADDR_COUNT_CLEAR);
  reg [79:0] counts;
  genvar kind;

  generate
    for (kind = 0; kind < 5; kind = kind + 1) begin : counters
      wire [15:0] count_now = counts[16*kind +: 16];
      wire hit = evt_valid & (evt_kind == kind + 1);

      always @(posedge clk) begin
        if (!delayed_reset_n | count_clear)
          counts[16*kind +: 16] <= 16'd0;
        else if (hit & (count_now != 16'hffff))
          counts[16*kind +: 16] <= count_now + 16'd1;
      end
    end
  endgenerate

  // read data, two cycles after the request
  reg [31:0] read_value;

  always @* begin
    case (request_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_NCO_STEP: read_value = {8'd0, nco_step_reg};
      ADDR_CONTROL: read_value = {26'd0, control_reg};
      ADDR_ED_LEVEL: read_value = {8'd0, ed_hyst_reg, 7'd0, ed_offset_reg};
      ADDR_PD_LEVEL: read_value = {5'd0, stf_run_reg, 7'd0, stf_norm_reg, pd_offset_reg};
      ADDR_LTF_LEVEL: read_value = {7'd0, ltf_window_reg, 7'd0, ltf_norm_reg};
      ADDR_END_LEVEL: read_value = {8'd0, end_margin_reg, 8'd0, end_drop_reg};
      ADDR_FLOOR_CONFIG: read_value = {16'd0, settle_reg, 4'd0, floor_rise_reg};
      ADDR_HOLD_LIMIT: read_value = {19'd0, hold_limit_reg};
      ADDR_SAMPLE_INDEX: read_value = {16'd0, sample_index};
      ADDR_STATUS: read_value = {18'd0, warm, settled, searching, energy, detecting};
      8'h0c: read_value = {12'd0, shifts[3:0], 7'd0, floors[8:0]};
      8'h0d: read_value = {12'd0, shifts[7:4], 7'd0, floors[17:9]};
      8'h0e: read_value = {12'd0, shifts[11:8], 7'd0, floors[26:18]};
      8'h0f: read_value = {12'd0, shifts[15:12], 7'd0, floors[35:27]};
      8'h10: read_value = {16'd0, counts[15:0]};
      8'h11: read_value = {16'd0, counts[31:16]};
      8'h12: read_value = {16'd0, counts[47:32]};
      8'h13: read_value = {16'd0, counts[63:48]};
      8'h14: read_value = {16'd0, counts[79:64]};
      default: read_value = 32'd0;
    endcase
  end

  // No request is registered while delayed_reset_n is low, so rst_n alone
  // clears the response.
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rdata <= read_now ? read_value : 32'd0;
      cfg_rvalid <= read_now;
    end
  end

  assign nco_step = nco_step_reg;
  assign sub_enable = control_reg[3:0];
  assign pd_enable = control_reg[4];
  assign ed_enable = control_reg[5];
  assign ed_offset = ed_offset_reg;
  assign ed_hyst = ed_hyst_reg;
  assign pd_offset = pd_offset_reg;
  assign stf_norm = stf_norm_reg;
  assign stf_run = stf_run_reg;
  assign ltf_norm = ltf_norm_reg;
  assign ltf_window = ltf_window_reg;
  assign end_drop = end_drop_reg;
  assign end_margin = end_margin_reg;
  assign floor_rise = floor_rise_reg;
  assign settle = settle_reg;
  assign hold_limit = hold_limit_reg;

endmodule
