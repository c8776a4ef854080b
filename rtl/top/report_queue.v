module report_queue (
  input clk,
  input rst_n,
  input event_valid,
  input [3:0] event_subchannel,
  input [3:0] event_kind,
  input [15:0] event_timestamp,
  input [23:0] event_metric,
  input [5:1] event_report_mask,
  input result_valid,
  input [3:0] result_subchannel,
  input [3:0] result_status,
  input [3:0] result_rate,
  input [11:0] result_length,
  input [12:0] result_duration_us,
  input [15:0] result_ltf_timestamp,
  input lsig_report_enable,
  input busy_change,
  input [15:0] busy,
  input [15:0] sample_index,
  input bitmap_report_enable,
  input response_valid,
  input [63:0] response_data,
  output response_sent,
  output out_valid,
  output [63:0] out_data,
  input out_ready,
  input port_close,
  output event_dropped,
  output lsig_dropped,
  output bitmap_held,
  output [3:0] queue_words
);

  localparam [3:0] DEPTH = 4'd8;

  reg [3:0] count;
  wire room = (count != DEPTH);

  // event buffer, two deep
  reg [47:0] event_entry [0:1];
  reg event_write_pointer;
  reg event_read_pointer;
  reg [1:0] event_count;
  wire [15:0] kind_select = 16'd1 << event_kind;
  wire reported_kind = |(kind_select[5:1] & event_report_mask);
  wire event_offer = event_valid && reported_kind;
  wire [47:0] event_head = event_entry[event_read_pointer];
  wire [63:0] event_word = {4'd2, event_head[47:24], 12'd0, event_head[23:0]};

  // decoder report, one deep
  reg lsig_pending;
  reg [63:0] lsig_word;
  wire lsig_offer = result_valid && lsig_report_enable;

  // latest bitmap change
  reg bitmap_pending;
  reg [31:0] bitmap_word;
  wire bitmap_offer = busy_change && bitmap_report_enable;

  // losses since the last loss report
  reg [15:0] lost_events;
  reg [15:0] lost_reports;
  reg lost_bitmap;
  wire loss_pending = (lost_events != 16'd0) || (lost_reports != 16'd0) || lost_bitmap;

  // one word a cycle into the queue, fixed priority
  wire take_lsig = room && lsig_pending;
  wire take_loss = room && !lsig_pending && loss_pending;
  wire take_bitmap = room && !lsig_pending && !loss_pending && bitmap_pending;
  wire take_event = room && !lsig_pending && !loss_pending && !bitmap_pending && (event_count != 2'd0);
  wire push = take_lsig || take_loss || take_bitmap || take_event;

  wire event_accept = event_offer && ((event_count != 2'd2) || take_event);
  wire lsig_accept = lsig_offer && (!lsig_pending || take_lsig);

  wire event_lost = event_offer && !event_accept;
  wire report_lost = lsig_offer && !lsig_accept;
  wire bitmap_replaced = bitmap_offer && bitmap_pending && !take_bitmap;

  always @(posedge clk) begin
    if (!rst_n) begin
      event_write_pointer <= 1'b0;
      event_read_pointer <= 1'b0;
      event_count <= 2'd0;
    end else begin
      if (event_accept)
        event_write_pointer <= ~event_write_pointer;
      if (take_event)
        event_read_pointer <= ~event_read_pointer;
      if (event_accept && !take_event)
        event_count <= event_count + 2'd1;
      else if (take_event && !event_accept)
        event_count <= event_count - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (event_accept)
      event_entry[event_write_pointer] <= {event_subchannel, event_kind, event_timestamp, event_metric};
  end

  always @(posedge clk) begin
    if (!rst_n)
      lsig_pending <= 1'b0;
    else if (lsig_accept)
      lsig_pending <= 1'b1;
    else if (take_lsig)
      lsig_pending <= 1'b0;
    if (lsig_accept)
      lsig_word <= {4'd3, result_subchannel, result_status, result_rate, result_length, result_duration_us, 7'd0, result_ltf_timestamp};
  end

  always @(posedge clk) begin
    if (!rst_n)
      bitmap_pending <= 1'b0;
    else if (bitmap_offer)
      bitmap_pending <= 1'b1;
    else if (take_bitmap)
      bitmap_pending <= 1'b0;
    if (bitmap_offer)
      bitmap_word <= {sample_index, busy};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lost_events <= 16'd0;
      lost_reports <= 16'd0;
      lost_bitmap <= 1'b0;
    end else if (take_loss) begin
      lost_events <= {15'd0, event_lost};
      lost_reports <= {15'd0, report_lost};
      lost_bitmap <= bitmap_replaced;
    end else begin
      if (event_lost && lost_events != 16'hffff)
        lost_events <= lost_events + 16'd1;
      if (report_lost && lost_reports != 16'hffff)
        lost_reports <= lost_reports + 16'd1;
      if (bitmap_replaced)
        lost_bitmap <= 1'b1;
    end
  end

  wire [63:0] loss_word = {4'd5, 12'd0, lost_events, lost_reports, 15'd0, lost_bitmap};

  reg [63:0] push_word;

  always @(*) begin
    if (take_lsig)
      push_word = lsig_word;
    else if (take_loss)
      push_word = loss_word;
    else if (take_bitmap)
      push_word = {4'd4, 28'd0, bitmap_word};
    else
      push_word = event_word;
  end

  // report FIFO
  reg [63:0] storage [0:7];
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;

  // response register, the reserved slot
  reg response_held;
  reg [63:0] response_word;

  // output register
  reg presenting;
  reg presenting_response;
  reg [63:0] presented;
  wire advance = !presenting || out_ready;
  wire load_response = advance && response_held;
  wire pop = advance && !response_held && (count != 4'd0);

  // The next word is chosen before out_ready arrives, which then only
  // selects between it and the word on the link.
  wire next_present = response_held || (count != 4'd0);
  wire [63:0] next_word = response_held ? response_word : storage[read_pointer];

  // count after this cycle with and without a pop, so that out_ready from the
  // far pin only selects
  wire can_pop = !response_held && (count != 4'd0);
  wire [3:0] count_with_pop = push ? count : count - 4'd1;
  wire [3:0] count_without_pop = push ? count + 4'd1 : count;
  wire [3:0] count_if_ready = can_pop ? count_with_pop : count_without_pop;
  wire [3:0] count_if_waiting = (can_pop && !presenting) ? count_with_pop : count_without_pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= out_ready ? count_if_ready : count_if_waiting;
    end
  end

  always @(posedge clk) begin
    if (push)
      storage[write_pointer] <= push_word;
  end

  always @(posedge clk) begin
    if (!rst_n)
      response_held <= 1'b0;
    else if (response_valid)
      response_held <= 1'b1;
    else if (load_response)
      response_held <= 1'b0;
    if (response_valid)
      response_word <= response_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      presenting <= 1'b0;
      presenting_response <= 1'b0;
    end else if (advance) begin
      presenting <= load_response || pop;
      presenting_response <= load_response;
    end
    if (advance && next_present)
      presented <= next_word;
  end

  // port register of presenting
  reg port_valid;

  always @(posedge clk) begin
    if (!rst_n || port_close)
      port_valid <= 1'b0;
    else if (advance)
      port_valid <= load_response || pop;
    else
      port_valid <= presenting;
  end

  assign response_sent = presenting && presenting_response && out_ready;
  assign out_valid = port_valid;
  assign out_data = presented;
  assign event_dropped = event_lost;
  assign lsig_dropped = report_lost;
  assign bitmap_held = bitmap_replaced;
  assign queue_words = count;

endmodule
