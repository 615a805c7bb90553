module tb_command_link;

  // late launches are made on purpose here, so the readiness assertion is off
  parameter bit CHECK_READY = 1'b0;

  `include "control_bench.svh"

  longint model_u [96];
  longint leak [96];
  longint gain [96];
  int unsigned last_cycle;
  int number;
  int checked = 0;

  localparam int EVENT_AGES [4] = '{0, 1023, 1024, 1100};

  task automatic set_tables();
    for (int i = 0; i < 96; i++) begin
      leak[i] = (i % 4 == 0) ? 131072 : 120000 + 100 * i;
      gain[i] = 20000 + 300 * i;
      reg_write_ok(A_LEAK0 + 16'(i), 32'(leak[i]));
      reg_write_ok(A_GAIN0 + 16'(i), 32'(gain[i]));
    end
  endtask

  task automatic new_values();
    for (int i = 0; i < 96; i++)
      recon_values[i] = int'($urandom_range(8000)) - 4000;
  endtask

  // checks the next packet against the frame and the model
  task automatic check_packet(input int unsigned wanted_start, input int wanted_number,
                              input logic [5:0] wanted_flags, input string what);
    packet_t packet;
    wait_packets(1, 3000);
    if (packets.size() == 0)
      return;
    packet = packets.pop_front();
    expect_equal(packet.start, wanted_start, {what, ": packet start"});
    expect_equal(packet.words[0], 16'(wanted_number), {what, ": frame number"});
    expect_equal(packet.words[1], {10'd0, wanted_flags}, {what, ": flags"});
    for (int i = 0; i < 96; i++)
      expect_equal(longint'(signed'(packet.words[2+i])), command_of(model_u[i]),
                   $sformatf("%s: command %0d", what, i));
    checked++;
  endtask

  // one frame from its start to its packet; the stream starts after the tail
  task automatic run_frame(input int tail, input bit update, input logic [5:0] flags, input string what,
                           input bit calibrate = 1'b0);
    start_frame(number);
    idle(1500);
    if (calibrate)
      reg_write_ok(A_CAL_DATA, 32'h1);
    idle(500);
    last_pixel(last_cycle);
    new_values();
    idle(tail);
    recon_frame(number, 96, 1'b0, 1'b0, 10);
    if (update)
      for (int i = 0; i < 96; i++)
        model_u[i] = integrate(leak[i], gain[i], model_u[i], longint'(recon_values[i]));
    check_packet(last_cycle + LAUNCH_CYCLES, number, flags, what);
  endtask

  initial begin
    logic [31:0] value;
    packet_t packet;
    int unsigned previous;

    for (int i = 0; i < 96; i++) model_u[i] = 0;
    idle(4);
    rst = 1'b0;
    idle(4);

    // check value of the packet CRC
    expect_equal(crc_check_value(), 16'h29B1, "CRC check value of 123456789");

    // frames with the loop closed, launch exactly N_launch after the last pixel
    set_tables();
    reg_write_ok(A_LOOP_CONTROL, 32'h1);
    for (int f = 0; f < 12; f++)
      run_frame(200 + 80 * f, 1'b1, 6'b000000, $sformatf("closed frame %0d", f));
    reg_expect(A_FRAME_NUMBER, 32'(number), "frame number of the last packet");

    // the last stream cycle that is still in time, and the first that is not
    start_frame(number);
    idle(2000);
    last_pixel(last_cycle);
    new_values();
    for (int i = 0; i < 96; i++)
      recon_record(2'd0, i, recon_values[i], number, 1'b0);
    while (cycle < last_cycle + LAUNCH_CYCLES - 11)
      @(negedge clk);
    recon_record(2'd1, 0, 0, number, 1'b0);
    expect_equal(end_accept_cycle, last_cycle + LAUNCH_CYCLES - 11, "end record in the last cycle in time");
    for (int i = 0; i < 96; i++)
      model_u[i] = integrate(leak[i], gain[i], model_u[i], longint'(recon_values[i]));
    check_packet(last_cycle + LAUNCH_CYCLES, number, 6'b000000, "last cycle in time");

    start_frame(number);
    idle(2000);
    last_pixel(last_cycle);
    new_values();
    for (int i = 0; i < 96; i++)
      recon_record(2'd0, i, recon_values[i], number, 1'b0);
    while (cycle < last_cycle + LAUNCH_CYCLES - 10)
      @(negedge clk);
    recon_record(2'd1, 0, 0, number, 1'b0);
    expect_equal(end_accept_cycle, last_cycle + LAUNCH_CYCLES - 10, "end record one cycle late");
    check_packet(last_cycle + LAUNCH_CYCLES, number, 6'b010001, "one cycle late");
    reg_expect(A_STATUS_STICKY, 32'h08, "sticky launch late");
    reg_write_ok(A_STATUS_STICKY, 32'h08);

    // a late frame leaves the state alone, the next frame builds on the old state
    run_frame(300, 1'b1, 6'b000000, "after the late frame");

    // stream far behind its launch
    start_frame(number);
    idle(2000);
    last_pixel(last_cycle);
    new_values();
    idle(1400);
    recon_frame(number, 96, 1'b0, 1'b0, 0);
    check_packet(last_cycle + LAUNCH_CYCLES, number, 6'b010001, "stream after the launch");
    reg_write_ok(A_STATUS_STICKY, 32'h08);

    // frame not good, calibration write during the frame
    run_frame(300, 1'b0, 6'b001001, "calibration write during the frame", 1'b1);

    // loop open
    reg_write_ok(A_LOOP_CONTROL, 32'h2);
    run_frame(300, 1'b0, 6'b000011, "loop open");
    reg_write_ok(A_LOOP_CONTROL, 32'h1);
    run_frame(300, 1'b1, 6'b000000, "loop closed again");

    // integrator reset gives zero commands in the next packet
    reg_write_ok(A_LOOP_CONTROL, 32'h4);
    for (int i = 0; i < 96; i++) model_u[i] = 0;
    run_frame(300, 1'b1, 6'b000000, "after an integrator reset");

    // half-cycle placement over the phase of the last-word toggle
    begin
      longint latency, low, high;
      placement_t placement;
      low = 64'h7fffffffffffffff;
      high = 0;
      for (int phase = 1; phase < 8; phase++) begin
        if (phase == 4)
          continue;
        flush_packets();
        start_frame(number);
        idle(1500);
        last_pixel(last_cycle, phase);
        new_values();
        idle(200);
        recon_frame(number, 96, 1'b0, 1'b0, 10);
        for (int i = 0; i < 96; i++)
          model_u[i] = integrate(leak[i], gain[i], model_u[i], longint'(recon_values[i]));
        check_packet(last_cycle + LAUNCH_CYCLES, number, 6'b000000, $sformatf("toggle phase %0d", phase));
        wait (placements.size() > 0);
        placement = placements.pop_front();
        expect_equal(placement.offset, phase < 4 ? 0 : 2, $sformatf("bits of delay at toggle phase %0d", phase));
        latency = 2 * longint'(placement.start_bit) - toggled_at;
        low = latency < low ? latency : low;
        high = latency > high ? latency : high;
      end
      $display("first pin bit after the toggle over six phases: spread %0d of 8 time units", high - low);
      if (high - low >= 4)
        fail($sformatf("launch spread of %0d time units, half a cycle is 4", high - low));
    end

    // the event age at frame_last at both ends of the window, and frame_last in the event's own cycle
    flush_packets();
    foreach (EVENT_AGES[a]) begin
      int unsigned event_cycle;
      int unsigned end_cycle;
      start_frame(number);
      idle(1500);
      last_word(event_cycle, 2);
      while (cycle < event_cycle + EVENT_AGES[a])
        @(negedge clk);
      end_cycle = cycle;
      end_frame();
      new_values();
      idle(20);
      recon_frame(number, 96, 1'b0, 1'b0, 0);
      for (int i = 0; i < 96; i++)
        model_u[i] = integrate(leak[i], gain[i], model_u[i], longint'(recon_values[i]));
      check_packet((EVENT_AGES[a] < 1024 ? event_cycle : end_cycle) + LAUNCH_CYCLES, number, 6'b000000,
                   $sformatf("event age %0d", EVENT_AGES[a]));
      wait (placements.size() > 0);
      expect_equal(placements.pop_front().offset, EVENT_AGES[a] < 1024 ? 0 : 2,
                   $sformatf("bits of delay at event age %0d", EVENT_AGES[a]));
    end

    // watchdog packets while the pixel clock is gone
    reg_write_ok(A_WATCHDOG, 32'd5);
    toggling = 1'b0;
    wait_packets(3, 4000);
    packet = packets.pop_front();
    previous = packet.start;
    expect_equal(packet.words[0], 16'(number), "watchdog packet frame number");
    expect_equal(packet.words[1], 16'b100111, "watchdog packet flags");
    for (int i = 0; i < 96; i++)
      expect_equal(longint'(signed'(packet.words[2+i])), command_of(model_u[i]), "watchdog packet command");
    for (int p = 0; p < 2; p++) begin
      packet = packets.pop_front();
      expect_equal(packet.start - previous, 120 * 5 + 2, "watchdog packet spacing");
      expect_equal(packet.words[1], 16'b100111, "watchdog packet flags");
      previous = packet.start;
    end

    // a frame while the camera is lost holds off the watchdog packets until its launch
    wait_packets(1, 1000);
    packets.delete();
    start_frame(number);
    idle(200);
    last_pixel(last_cycle);
    new_values();
    idle(300);
    recon_frame(number, 96, 1'b0, 1'b0, 0);
    while (cycle < last_cycle + LAUNCH_CYCLES + 120 * 5 + PACKET_CYCLES + 10)
      @(negedge clk);
    foreach (packets[p])
      if (packets[p].start > last_cycle && packets[p].start < last_cycle + LAUNCH_CYCLES)
        fail($sformatf("watchdog packet at %0d between the last pixel and the launch", packets[p].start));
    while (packets.size() > 0 && packets[0].start <= last_cycle)
      void'(packets.pop_front());
    packet = packets.pop_front();
    expect_equal(packet.start, last_cycle + LAUNCH_CYCLES, "frame packet while lost");
    expect_equal(packet.words[1], 16'b001111, "frame packet flags while lost");
    packet = packets.pop_front();
    // the frame launch restarts the spacing count, and a watchdog packet leaves
    // one cycle after its condition because frame control registers its launch
    expect_equal(packet.start, last_cycle + LAUNCH_CYCLES + 120 * 5 + 3, "first watchdog packet after the frame packet");
    toggling = 1'b1;
    idle(100);
    packets.delete();

    $display("%0d packets checked in full", checked);
    finish_bench("command_link");
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL command_link: timed out");
  end

endmodule
