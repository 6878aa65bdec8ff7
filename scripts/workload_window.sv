// Times of the workload's first line_start and of the end of its last beat
module spr_workload_window (
    input logic line_start,
    input logic out_valid
);

  realtime first_line_start = -1.0;
  realtime last_beat_end = -1.0;

  always @(posedge line_start)
    if (first_line_start < 0.0)
      first_line_start = $realtime;

  always @(negedge out_valid)
    last_beat_end = $realtime;

  final begin
    $display("WINDOW first_line_start_ns %.3f", first_line_start);
    $display("WINDOW last_beat_end_ns %.3f", last_beat_end);
  end

endmodule

bind spr_slice_tb spr_workload_window window_monitor (
    .line_start(line_start),
    .out_valid(out_valid)
);
