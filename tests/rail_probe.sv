// Prints the cycles after each frame sync at which lane 6 ends a window (its stat_done), to measure
// the rail bench's RAIL_DONE_CYCLE on the traffic of rail_try. It drives nothing.
module mlse_rail_probe (
  input logic clk,
  input logic frame_sync,
  input logic done
);

  int cycle = 0;
  int frame = 0;
  int windows = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (frame_sync) begin
      frame <= frame + 1;
      cycle <= 1;
      windows <= 0;
    end else if (done && frame > 0 && windows < 4) begin
      windows <= windows + 1;
      $display("RAIL PROBE frame %0d window %0d of lane 6 done %0d cycles after the frame sync", frame, windows + 1, cycle);
    end
  end

endmodule

bind mlse_top_extra_tb mlse_rail_probe u_rail_probe (
  .clk       (clk),
  .frame_sync(bus.mac_frame_sync),
  .done      (dut.u_lane_6.stat_done)
);
