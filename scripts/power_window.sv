`timescale 1ns/1ps

module pda_power_window;

  pda_tb bench ();

  string window;
  real start_ns;
  int start_mark;
  int end_mark;

  initial begin
    if (!$value$plusargs("window=%s", window) || !$value$plusargs("window_start_ns=%f", start_ns)) begin
      $error("window and window_start_ns must be given");
      $finish;
    end
    case (window)
      "full": {start_mark, end_mark} = {32'd1, 32'd2};
      "half": {start_mark, end_mark} = {32'd3, 32'd4};
      "idle": {start_mark, end_mark} = {32'd5, 32'd6};
      default: begin
        $error("unknown window %s", window);
        $finish;
      end
    endcase

    // the bench sets its marks on clock edges, so the window closes within a cycle of its mark
    forever begin
      @(posedge bench.clk);
      if (bench.mark_time.exists(end_mark))
        break;
    end

    // activity starts at the edge that the reference run printed, which this run must repeat
    if (!bench.mark_time.exists(start_mark) || bench.mark_time[start_mark] < start_ns - 1.0
        || bench.mark_time[start_mark] > start_ns + 1.0)
      $error("window %s started at %0.3f ns, not at %0.3f ns as in the reference run", window,
             bench.mark_time.exists(start_mark) ? bench.mark_time[start_mark] : -1.0, start_ns);
    else
      $display("WINDOW %s %0.3f %0.3f", window, start_ns, $realtime);
    $finish;
  end

endmodule
