module clock_ratio (
  input wire       fast,
  input wire       slow,
  input wire [7:0] least,
  input wire [7:0] most
);

  reg       fast_past = 1'b1;
  reg       slow_past = 1'b1;
  reg [7:0] fast_edges = 8'hff;

  wire       fast_rise = fast & !fast_past;
  wire       slow_rise = slow & !slow_past;
  wire [7:0] seen = (fast_edges == 8'hff) ? fast_edges : fast_edges + fast_rise;

  always @($global_clock) begin
    fast_past <= fast;
    slow_past <= slow;
    fast_edges <= slow_rise ? 8'd0 : seen;
  end

  // A fast edge at the step of a slow edge counts in the period that the slow edge closes.
  // The count starts saturated, so the first period is free.
  always @* begin
    if (slow_rise) begin
      assume (seen >= least);
    end
    if (fast_edges != 8'hff) begin
      assume (seen <= most);
    end
  end

endmodule
