module activity_window;

  always @(posedge mlse_top_tb.clk) begin
    if (mlse_top_tb.bus.mac_frame_sync)
      $display("WINDOW frame %0t", $realtime);
    if (mlse_top_tb.bus.mac_dec_valid && mlse_top_tb.bus.mac_dec_last)
      $display("WINDOW last %0t", $realtime);
  end

endmodule
