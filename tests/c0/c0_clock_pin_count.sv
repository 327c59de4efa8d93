module c0_clock_pin_count #(
  parameter string MACRO = "",
  parameter string PIN = ""
) (
  input logic pin,
  input logic enable,
  input logic write
);

  // the bench's own clock, scan enable and measured window
  logic clk;
  logic scan_en;
  logic window;

  assign clk = ganga_cce_tb.clk;
  assign scan_en = ganga_cce_tb.scan_en;
  assign window = ganga_cce_tb.window_active;

  longint edges = 0;
  longint accesses = 0;
  longint lost = 0;
  longint extra = 0;
  longint cycles = 0;
  longint window_cycles = 0;
  longint window_edges = 0;
  longint window_reads = 0;
  longint window_writes = 0;
  longint reads = 0;
  longint writes = 0;

  int rises = 0;
  bit enabled = 0;
  bit in_window = 0;

  // edges of the gated pin
  always @(posedge pin) begin
    if (!scan_en) begin
      edges++;
      rises++;
    end
  end

  // accesses sampled at the ungated edge, as the gate's latch sees them
  always @(posedge clk) begin
    enabled = enable;
    in_window = window;
    if (!scan_en) begin
      cycles++;
      if (enable) accesses++;
      if (enable && !write) reads++;
      if (enable && write) writes++;
      if (window) begin
        window_cycles++;
        if (enable && !write) window_reads++;
        if (enable && write) window_writes++;
      end
    end
  end

  bit reported = 0;

  // One cycle runs from one falling edge of the ungated clock to the next, so a pin edge that comes late or
  // twice is still charged to the cycle that it falls in.
  always @(negedge clk) begin
    if (!scan_en) begin
      if (enabled && rises == 0) begin
        if (lost == 0) $display("CLOCK_LOST %m %s %s cycle %0d", MACRO, PIN, cycles);
        lost++;
      end
      if (rises > int'(enabled)) begin
        if (extra == 0) $display("CLOCK_EXTRA %m %s %s cycle %0d", MACRO, PIN, cycles);
        extra += longint'(rises - int'(enabled));
      end
      if (in_window) window_edges += longint'(rises);
    end
    rises = 0;

    // Counts are printed once the bench's test is done, because a failing bench ends in $fatal, which runs no
    // final block.
    if (ganga_cce_tb.tests_done != 0 && !reported) begin
      reported = 1;
      $write("CLOCK_COUNT %m %s %s edges %0d accesses %0d lost %0d extra %0d reads %0d writes %0d", MACRO, PIN, edges,
             accesses, lost, extra, reads, writes);
      $display(" cycles %0d window %0d window_edges %0d window_reads %0d window_writes %0d", cycles, window_cycles,
               window_edges, window_reads, window_writes);
    end
  end

endmodule
