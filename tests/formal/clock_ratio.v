module clock_ratio (
  input  wire       fast,
  input  wire       slow,
  input  wire [7:0] least,
  input  wire [7:0] most,
  output wire [7:0] count
);

  reg       fast_past = 1'b1;
  reg       slow_past = 1'b1;
  reg [7:0] fast_edges = 8'hff;

  wire       fast_rise = fast & !fast_past;
  wire       slow_rise = slow & !slow_past;
  wire [7:0] seen = (fast_edges == 8'hff) ? fast_edges : fast_edges + fast_rise;

  assign count = seen;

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

module clock_least (
  input  wire       fast,
  input  wire       slow,
  input  wire [7:0] least
);

  reg       fast_past = 1'b1;
  reg       slow_past = 1'b1;
  reg [7:0] fast_edges = 8'hff;

  wire       fast_rise = fast & !fast_past;
  wire       slow_rise = slow & !slow_past;
  wire [7:0] seen = (fast_edges >= least) ? fast_edges : fast_edges + fast_rise;

  always @($global_clock) begin
    fast_past <= fast;
    slow_past <= slow;
    fast_edges <= slow_rise ? 8'd0 : seen;
  end

  // The count stops at the least number, so any number of fast edges beyond it is one state.
  // It starts above any least number, which leaves the first period free as in clock_ratio.
  always @* begin
    if (slow_rise) begin
      assume (seen >= least);
    end
  end

endmodule

module clock_window (
  input  wire       slow,
  input  wire       open,
  input  wire       due,
  input  wire       claim,
  output wire [1:0] count
);

  reg       slow_past = 1'b1;
  reg       slow_started = 1'b0;
  reg [1:0] slow_edges = 2'd2;

  wire       slow_rise = slow & !slow_past;
  wire       started = slow_started | slow_rise;
  wire [1:0] seen = !open ? (started ? 2'd0 : 2'd2)
                  : (slow_edges == 2'd2) ? slow_edges : slow_edges + slow_rise;

  assign count = seen;

  always @($global_clock) begin
    slow_past <= slow;
    slow_started <= started;
    slow_edges <= seen;
  end

  // Slow edges are counted while the window is open, and one at the step that makes due
  // counts too late, because it samples the state before that step. A window that opens
  // before the first slow edge is exempt, as clock_ratio leaves the first slow period free.
  always @* begin
    if (due && claim) begin
      two_edges: assert (slow_edges == 2'd2);
    end
    if (due && !claim) begin
      assume (slow_edges == 2'd2);
    end
  end

endmodule
