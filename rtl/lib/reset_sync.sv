module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic synced_rst_n
);

  logic meta;
  logic held;

  // the only asynchronous flops in the design, kept out of the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  assign synced_rst_n = held | scan_mode;

endmodule
