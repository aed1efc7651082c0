// Counts the order records that the merge holds and how each window was decided. It drives nothing.
module mlse_order_probe (
  input logic       clk,
  input logic [6:0] order_count,
  input logic       in_valid,
  input logic       next_valid,
  input logic       window_valid,
  input logic       decide,
  input logic       passed,
  input logic       order_room,
  input logic       chosen_found
);

  int queued_most;
  int held_most;
  int at_decision_most;
  int decisions;
  int late;
  int without_room;
  int without_lane;
  int room_low_cycles;

  initial begin
    queued_most = 0;
    held_most = 0;
    at_decision_most = 0;
    decisions = 0;
    late = 0;
    without_room = 0;
    without_lane = 0;
    room_low_cycles = 0;
  end

  always @(posedge clk) begin
    int held;
    held = int'(order_count) + int'(next_valid) + int'(window_valid) + int'(in_valid);
    if (int'(order_count) > queued_most)
      queued_most = int'(order_count);
    if (held > held_most)
      held_most = held;
    if (!order_room)
      room_low_cycles++;
    if (decide) begin
      decisions++;
      if (int'(order_count) > at_decision_most)
        at_decision_most = int'(order_count);
      if (passed)
        late++;
      else if (!order_room)
        without_room++;
      else if (!chosen_found)
        without_lane++;
    end
  end

  final begin
    $display("PROBE order records queued at most %0d, %0d when a window was decided, %0d with the merge's own",
             queued_most, at_decision_most, held_most);
    $display("PROBE windows decided %0d, late %0d, without order room %0d, without a lane %0d; order room low %0d cycles",
             decisions, late, without_room, without_lane, room_low_cycles);
  end

endmodule

bind mlse_top mlse_order_probe order_probe (
  .clk         (clk),
  .order_count (7'(u_merge.order_count)),
  .in_valid    (u_merge.in_valid),
  .next_valid  (u_merge.next_valid),
  .window_valid(u_merge.window_valid),
  .decide      (u_distributor.decide),
  .passed      (u_distributor.current_valid & u_distributor.current_passed),
  .order_room  (u_distributor.order_room),
  .chosen_found(u_distributor.chosen_found)
);
