// Enqueue queue monitor

`timescale 1ns/1ps

package enqueue_monitor;
  localparam int DEPTH = 8;
  int queues = 0;
  int peak = 0;
  int overflows = 0;
  int cycle = 0;
endpackage

module enqueue_queue_watch (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] count,
  input logic       push,
  input logic       pop
);
  import enqueue_monitor::*;

  initial queues++;

  // Sample between the edges that move the queue
  always @(negedge clk)
    if (rst_n === 1'b1) begin
      if (int'(count) > peak) peak = int'(count);

      // A push into a full queue without a pop overwrites the oldest update
      if (int'(count) > DEPTH || (int'(count) == DEPTH && push === 1'b1 && pop !== 1'b1)) begin
        overflows++;
        $error("enqueue: %m overflows in cycle %0d (%0d of %0d entries, push %b, pop %b)", cycle, count, DEPTH,
               push, pop);
      end
    end
endmodule

// Watch every sub-bank of the RTL. The netlists keep no sub-bank, so run this on the RTL only.
bind bank_subbank enqueue_queue_watch u_enqueue_watch (
  .clk   (clk),
  .rst_n (rst_n),
  .count (enq_count),
  .push  (enq_valid),
  .pop   (enq_write)
);

// The bench runs one level down
module enqueue_monitor_tb;

  sculpin_mce_tb bench ();

  always @(negedge bench.clk) enqueue_monitor::cycle = bench.cyc;

  // Print the figures once the bench finishes
  final begin
    $display("FIGURE enqueue_queues_watched %0d", enqueue_monitor::queues);
    $display("FIGURE enqueue_peak_entries %0d", enqueue_monitor::peak);
    if (enqueue_monitor::overflows != 0) $display("enqueue: %0d overflows", enqueue_monitor::overflows);
  end

endmodule
