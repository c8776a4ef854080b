module event_collector (
  input clk,
  input rst_n,
  input [3:0] in_valid,
  input [191:0] in_data,
  output out_valid,
  output [3:0] out_subchannel,
  output [3:0] out_kind,
  output [15:0] out_timestamp,
  output [23:0] out_metric,
  output [2:0] drop_count
);

  wire [3:0] pending;
  wire [183:0] heads;
  wire [3:0] lost;
  wire [3:0] served;
  reg [1:0] turn;
  reg [1:0] grant;
  wire any_pending = |pending;

  // one queue of four events per partition; the reserved field is not kept
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_queue
      reg [45:0] entry [0:3];
      reg [2:0] write_pointer;
      reg [2:0] read_pointer;
      reg lost_event;
      wire [47:0] event_word = in_data[48*p+47:48*p];
      wire [2:0] fill = write_pointer - read_pointer;
      wire full = fill[2];
      wire accept = in_valid[p] && !full;

      assign pending[p] = (write_pointer != read_pointer);
      assign lost[p] = lost_event;
      assign heads[46*p+45:46*p] = entry[read_pointer[1:0]];

      always @(posedge clk) begin
        if (!rst_n) begin
          write_pointer <= 3'd0;
          read_pointer <= 3'd0;
          lost_event <= 1'b0;
        end else begin
          lost_event <= in_valid[p] && full;
          if (accept)
            write_pointer <= write_pointer + 3'd1;
          if (served[p])
            read_pointer <= read_pointer + 3'd1;
        end
      end

      always @(posedge clk) begin
        if (accept)
          entry[write_pointer[1:0]] <= {event_word[47:42], event_word[39:0]};
      end
    end
  endgenerate

  // round robin from the partition after the last one served
  wire [1:0] candidate1 = turn + 2'd1;
  wire [1:0] candidate2 = turn + 2'd2;
  wire [1:0] candidate3 = turn + 2'd3;

  assign served = any_pending ? (4'd1 << grant) : 4'd0;

  always @(*) begin
    if (pending[turn])
      grant = turn;
    else if (pending[candidate1])
      grant = candidate1;
    else if (pending[candidate2])
      grant = candidate2;
    else
      grant = candidate3;
  end

  reg merged_valid;
  reg [3:0] merged_subchannel;
  reg [45:0] merged_word;
  wire [45:0] granted_head = heads[46*grant+:46];

  always @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= any_pending;
      if (any_pending)
        turn <= grant + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (any_pending) begin
      merged_word <= granted_head;
      merged_subchannel <= {grant, granted_head[41:40]};
    end
  end

  assign out_valid = merged_valid;
  assign out_subchannel = merged_subchannel;
  assign out_kind = merged_word[45:42];
  assign out_timestamp = merged_word[39:24];
  assign out_metric = merged_word[23:0];
  assign drop_count = {2'd0, lost[0]} + {2'd0, lost[1]} + {2'd0, lost[2]} + {2'd0, lost[3]};

endmodule
