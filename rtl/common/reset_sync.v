module reset_sync (
  input clk,
  input arst_n,
  output rst_n
);

  reg sync_meta;
  reg sync_out;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_meta <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out <= sync_meta;
    end
  end

  assign rst_n = sync_out;

endmodule
