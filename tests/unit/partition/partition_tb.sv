// Smoke test of one partition: pulses on the ADC inputs, packet framing, records, counters, register reads, a restart
`timescale 1ns / 1ps

module partition_tb;

  localparam int CHANNELS = 3;
  localparam int TRACE_LENGTH = 32;
  localparam int PRETRIGGER = 8;
  localparam int FAST_LENGTH = 4;
  localparam int FAST_GAP = 2;
  localparam int THRESHOLD = 200;
  localparam int PULSES = 14;

  // The time base is loaded at time 1000 to just under 2^32, as ext_sync would, so that the
  // time stamps in the packets carry across 16-bit words.
  localparam longint LOAD_TIME = 1000;
  localparam longint PRESET = 64'h0000_0000_FFFF_F000;

  // RESTART is written while channels 0 and 1 have events pending. The restart window then lasts
  // k + l = 80 steps of 8 samples.
  localparam longint RESTART_TIME = PRESET + 9700;
  localparam longint RESTART_END = RESTART_TIME + 8 * 82;

  logic clk = 1'b0;
  always #3.846 clk = ~clk;

  logic                   rst_n;
  logic [47:0]            time_stamp;
  logic [14*CHANNELS-1:0] adc_data;
  logic                   cfg_select;
  logic [7:0]             cfg_address;
  logic [15:0]            cfg_write_data;
  logic                   cfg_write;
  logic                   cfg_read;
  logic [15:0]            cfg_read_data;
  logic                   cfg_read_valid;
  logic [15:0]            event_data;
  logic                   event_valid;
  logic                   event_last;
  logic                   event_ready;
  logic [3:0]             scan_out;
  logic                   bist_start;
  logic                   bist_done;
  logic [CHANNELS:0]      bist_fail;

  dpp_partition u_partition (
    .clk,
    .rst_n,
    .adc_data,
    .time_stamp,
    .veto(1'b0),
    .cfg_select,
    .cfg_address,
    .cfg_write_data,
    .cfg_write,
    .cfg_read,
    .cfg_read_data,
    .cfg_read_valid,
    .event_data,
    .event_valid,
    .event_last,
    .event_ready,
    .scan_in(4'd0),
    .scan_out,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .bist_start,
    .bist_done,
    .bist_fail);

  // Pulses: a step of the given height that falls back linearly to the rest level of 8192.
  // Channel 1 gets a second step while its first trace is captured, which must count as lost.
  // Channel 2 triggers again inside the energy window of its first event, so two events are pending.
  // The first trigger time stamp, 2^32 - 3, makes the partition borrow through all three words.
  // After the restart, channel 2 crosses once inside the restart window, which counts as lost, and
  // once well after it. Channel 0 then gets a pulse on a long tail, and a second one just after the
  // first window has closed, while the baseline is still catching up with the tail. Its energy
  // must not depend on that movement.
  int pulse_channel [PULSES] = '{0, 1, 1, 2, 2, 0, 1, 0, 1, 1, 2, 2, 0, 0};
  longint pulse_time [PULSES] = '{PRESET + 4093, PRESET + 4093, PRESET + 4105, PRESET + 4500, PRESET + 4700,
    PRESET + 6000, PRESET + 6003, PRESET + 9600, PRESET + 9600, PRESET + 9612, RESTART_TIME + 300,
    RESTART_TIME + 3500, RESTART_TIME + 1200, RESTART_TIME + 2200};
  int pulse_height [PULSES] = '{3000, 1200, 2000, 700, 900, 5000, 257, 3000, 1200, 2000, 300, 1500, 3000, 1500};
  int pulse_length [PULSES] = '{400, 400, 400, 400, 400, 400, 400, 400, 400, 400, 400, 400, 3000, 400};

  // OFFSET of channel 1 lies above its rest level, so that its offset-removed samples are
  // negative between pulses and its baseline settles at -58.
  int offset [CHANNELS] = '{8192, 8250, 8192};

  function automatic int sample(int channel, longint t);
    int value = 8192;
    for (int i = 0; i < PULSES; i++) begin
      if ((pulse_channel[i] == channel) && (t >= pulse_time[i]) && (t < pulse_time[i] + pulse_length[i])) begin
        value += pulse_height[i] - int'(longint'(pulse_height[i]) * (t - pulse_time[i]) / pulse_length[i]);
      end
    end
    return value;
  endfunction

  function automatic int fast(int channel, longint t);
    int sum = 0;
    for (int i = 0; i < FAST_LENGTH; i++) begin
      sum += sample(channel, t - i) - sample(channel, t - FAST_LENGTH - FAST_GAP - i);
    end
    return sum;
  endfunction

  // Energy at the default filter (D = 8, k = 32, l = 48, M = 0) on x = a - OFFSET. The sum starts
  // 100 steps ahead of the trigger, far enough back that p of the steps in the energy is exact.
  function automatic longint energy(int channel, longint trigger);
    longint p = 0;
    longint s = 0;
    longint start = 0;
    int     v [int];
    longint first = trigger / 8 - 100;
    for (longint j = first; j <= trigger / 8 + 40; j++) begin
      int sum = 0;
      int d;
      for (longint t = 8 * j; t < 8 * j + 8; t++) begin
        sum += sample(channel, t) - offset[channel];
      end
      v[int'(j - first)] = (sum + 2) >>> 2;
      d = v[int'(j - first)];
      if (j - first >= 32) begin
        d -= v[int'(j - first - 32)];
      end
      if (j - first >= 48) begin
        d -= v[int'(j - first - 48)];
      end
      if (j - first >= 80) begin
        d += v[int'(j - first - 80)];
      end
      p += d;
      s += p;
      if (j == trigger / 8 - 2) begin
        start = s;
      end
    end
    return s - start;
  endfunction

  // time base and ADC, launched on the same edge as at the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_stamp <= '0;
    end else if (time_stamp == 48'(LOAD_TIME)) begin
      time_stamp <= 48'(PRESET);
    end else begin
      time_stamp <= time_stamp + 48'd1;
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      adc_data[14*c +: 14] = 14'(sample(c, longint'(time_stamp)));
    end
  end

  // link consumer, ready about three cycles in four, then always from the fifth pulse on
  logic [15:0] lfsr;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end
  assign event_ready = (lfsr[1:0] != 2'b00) || (time_stamp >= 48'(PRESET + 5500));

  int errors = 0;
  logic [15:0] packet [$];
  int          packet_cycles = 0;
  logic [15:0] held_data;
  logic        held = 1'b0;

  // Expected triggers, in link order per channel. The queues cover the whole two-bit channel
  // field, because the simulator empties a queue popped through a variable index into an array of three.
  longint expected_time [4][$];
  int     expected_fraction [4][$];
  bit     expected_pileup [4][$];
  bit     expected_invalid [4][$];
  longint traced [4][$];
  int     traces = 0;
  int     records = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic packet_done();
    logic [1:0] kind = packet[3][15:14];
    int channel = int'(packet[3][11:10]);
    longint t = longint'({packet[2], packet[1], packet[0]});
    if (kind == 2'b01) begin
      int words = int'(packet[3][9:0]);
      traces++;
      if (t > PRESET + 5500) begin
        check(packet_cycles == packet.size(), $sformatf("trace of %0d words took %0d cycles with ready high",
          packet.size(), packet_cycles));
      end
      check(words == TRACE_LENGTH / 4, $sformatf("trace length field %0d", words));
      check(packet.size() == 4 + TRACE_LENGTH, $sformatf("trace packet of %0d words", packet.size()));
      for (int i = 4; i < packet.size(); i++) begin
        check(packet[i] == 16'(sample(channel, t - PRETRIGGER + i - 4)),
          $sformatf("channel %0d trace %0d sample %0d: %0d, expected %0d", channel, t, i - 4,
          packet[i], sample(channel, t - PRETRIGGER + i - 4)));
      end
      check(expected_time[channel].size() > traced[channel].size(), $sformatf("unexpected trace on channel %0d", channel));
      if (expected_time[channel].size() > traced[channel].size()) begin
        check(t == expected_time[channel][traced[channel].size()],
          $sformatf("channel %0d trace time %0d, expected %0d", channel, t, expected_time[channel][traced[channel].size()]));
      end
      traced[channel].push_back(t);
    end else if (kind == 2'b10) begin
      int fraction = int'(packet[7][7:0]);
      records++;
      check(packet.size() == 8, $sformatf("record of %0d words", packet.size()));
      check(traced[channel].size() > 0, $sformatf("record before trace on channel %0d", channel));
      if ((traced[channel].size() > 0) && (expected_time[channel].size() > 0)) begin
        check(t == traced[channel][0], $sformatf("record time %0d, trace time %0d", t, traced[channel][0]));
        check(t == expected_time[channel][0], $sformatf("record time %0d, expected %0d", t, expected_time[channel][0]));
        check(fraction == expected_fraction[channel][0],
          $sformatf("channel %0d fraction %0d, expected %0d", channel, fraction, expected_fraction[channel][0]));
        if (expected_invalid[channel][0]) begin
          check({packet[6], packet[5], packet[4]} == 48'd0,
            $sformatf("channel %0d energy %0h of an invalid record", channel, {packet[6], packet[5], packet[4]}));
        end else begin
          check(longint'({packet[6], packet[5], packet[4]}) == energy(channel, t),
            $sformatf("channel %0d energy %0h, expected %0h", channel, {packet[6], packet[5], packet[4]}, energy(channel, t)));
        end
        check(packet[3][9:7] == {expected_pileup[channel][0], 1'b0, expected_invalid[channel][0]},
          $sformatf("channel %0d flags %b", channel, packet[3][9:7]));
        void'(traced[channel].pop_front());
        void'(expected_time[channel].pop_front());
        void'(expected_fraction[channel].pop_front());
        void'(expected_pileup[channel].pop_front());
        void'(expected_invalid[channel].pop_front());
      end
      $display("record channel %0d time %0d fraction %0d energy %0h flags %b", channel, t, fraction,
        {packet[6], packet[5], packet[4]}, packet[3][9:7]);
    end else begin
      check(0, $sformatf("unknown packet type %b", kind));
    end
    packet.delete();
    packet_cycles = 0;
  endtask

  // link monitor
  always @(posedge clk) begin
    if (rst_n) begin
      if (held) begin
        check(event_valid && (event_data == held_data), "link word dropped or changed while not ready");
      end
      held <= event_valid && !event_ready;
      held_data <= event_data;
      if ((packet.size() > 0) || event_valid) begin
        packet_cycles++;
      end
      if (event_valid && event_ready) begin
        packet.push_back(event_data);
        if (event_last) begin
          packet_done();
        end
      end
    end
  end

  // configuration bus
  task automatic write_register(logic [7:0] address, logic [15:0] data);
    @(posedge clk);
    #1;
    cfg_select = 1'b1;
    cfg_write = 1'b1;
    cfg_address = address;
    cfg_write_data = data;
    @(posedge clk);
    #1;
    cfg_select = 1'b0;
    cfg_write = 1'b0;
    cfg_address = 'x;
    cfg_write_data = 'x;
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] data);
    @(posedge clk);
    #1;
    cfg_select = 1'b1;
    cfg_read = 1'b1;
    cfg_address = address;
    @(posedge clk);
    #1;
    cfg_select = 1'b0;
    cfg_read = 1'b0;
    cfg_address = 'x;
    check(!cfg_read_valid, "read data one cycle after the strobe");
    @(posedge clk);
    #1;
    check(cfg_read_valid, "no read data two cycles after the strobe");
    data = cfg_read_data;
    @(posedge clk);
    #1;
    check(!cfg_read_valid, "read valid longer than one cycle");
  endtask

  // Reference triggers from the fast filter. An event is piled up when another crossing falls
  // between its trigger and the end of its energy window (step jt + 80), or when it triggers
  // inside the window of the event before it. The restart ends every open window, and a crossing
  // in the restart window is lost.
  function automatic longint window_end(longint t);
    longint last = 8 * (t / 8 + 80) + 7;
    return ((t < RESTART_TIME) && (last >= RESTART_TIME)) ? RESTART_TIME - 1 : last;
  endfunction

  task automatic reference_triggers(int channel);
    bit     armed_comparator = 1'b1;
    longint dead_until = 0;
    longint crossings [$];
    for (longint t = PRESET + 3000; t < RESTART_TIME + 4500; t++) begin
      int now = fast(channel, t);
      int previous = fast(channel, t - 1);
      if (armed_comparator && (now >= THRESHOLD) && (previous < THRESHOLD)) begin
        armed_comparator = 1'b0;
        crossings.push_back(t);
        if ((t >= dead_until) && !((t >= RESTART_TIME) && (t < RESTART_END))) begin
          expected_time[channel].push_back(t);
          expected_fraction[channel].push_back(256 * (now - THRESHOLD) / (now - previous));
          expected_invalid[channel].push_back(window_end(t) == RESTART_TIME - 1);
          dead_until = t + 200;
        end
      end else if (now < THRESHOLD - 50) begin
        armed_comparator = 1'b1;
      end
    end
    foreach (expected_time[channel][i]) begin
      longint t = expected_time[channel][i];
      bit     piled = 1'b0;
      foreach (crossings[j]) begin
        if ((crossings[j] != t) && (crossings[j] >= t) && (crossings[j] <= window_end(t))) begin
          piled = 1'b1;
        end
        if ((crossings[j] < t) && (t <= window_end(crossings[j])) && (crossings[j] inside {expected_time[channel]})) begin
          piled = 1'b1;
        end
      end
      expected_pileup[channel].push_back(piled);
    end
  endtask

  logic [15:0] value;
  int          expected_events [CHANNELS];
  int          remaining;

  initial begin
    rst_n = 1'b0;
    cfg_select = 1'b0;
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    bist_start = 1'b0;
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int c = 0; c < CHANNELS; c++) begin
      reference_triggers(c);
      expected_events[c] = 0;
      foreach (expected_time[c][i]) begin
        expected_events[c] += int'(expected_time[c][i] < PRESET + 9000);
      end
    end

    read_register(8'h00, value);
    check(value == 16'h5003, $sformatf("PART_ID %h", value));
    write_register(8'h07, 16'(TRACE_LENGTH));
    write_register(8'h08, 16'(PRETRIGGER));
    write_register(8'h02, 16'h0077);
    read_register(8'h02, value);
    check(value == 16'h0046, $sformatf("FAST_FILTER clamped to %h", value));
    write_register(8'h02, 16'(FAST_GAP * 16 + FAST_LENGTH));
    write_register(8'h20, 16'(offset[1]));
    read_register(8'h07, value);
    check(value == 16'(TRACE_LENGTH), $sformatf("TRACE_LENGTH %0d", value));

    wait (time_stamp == 48'(PRESET + 9000));

    check(traces == 6, $sformatf("%0d trace packets", traces));
    check(records == 6, $sformatf("%0d records", records));
    for (int c = 0; c < CHANNELS; c++) begin
      remaining = 0;
      foreach (expected_time[c][i]) begin
        remaining += int'(expected_time[c][i] < PRESET + 9000);
      end
      check(remaining == 0, $sformatf("channel %0d: %0d triggers missing", c, remaining));
      read_register(8'(16 * c + 16 + 4), value);
      check(value == 16'(expected_events[c]), $sformatf("channel %0d EVENTS_LO %0d, expected %0d", c, value, expected_events[c]));
      read_register(8'(16 * c + 16 + 5), value);
      check(value == 16'd0, $sformatf("channel %0d EVENTS_HI %0d", c, value));
      // After each restart (reset, two filter writes, the time load) f rises from 0 on raw samples,
      // which the comparator ignores. Only the second pulse on channel 1 is lost.
      read_register(8'(16 * c + 16 + 6), value);
      check(value == 16'((c == 1) ? 1 : 0), $sformatf("channel %0d LOST_LO %0d", c, value));
      read_register(8'(16 * c + 16 + 9), value);
      check((value > 16'd100) && (value < 16'd5000), $sformatf("channel %0d DEAD_LO %0d", c, value));
      read_register(8'(16 * c + 16 + 3), value);
      check(value == 16'(8192 - offset[c]), $sformatf("channel %0d BASELINE_VALUE %0d", c, $signed(value)));
    end
    read_register(8'h0B, value);
    check(value == 16'd0, $sformatf("STATUS %h", value));

    // counter clear on channel 0 only
    write_register(8'h1B, 16'd1);
    read_register(8'h14, value);
    check(value == 16'd0, $sformatf("channel 0 EVENTS_LO %0d after clear", value));
    read_register(8'h16, value);
    check(value == 16'd0, $sformatf("channel 0 LOST_LO %0d after clear", value));
    read_register(8'h24, value);
    check(value == 16'(expected_events[1]), $sformatf("channel 1 EVENTS_LO %0d after clearing channel 0", value));

    // Restart with events pending on channels 0 and 1. They end as invalid records, and the
    // restart window shows in STATUS.
    wait (time_stamp == 48'(RESTART_TIME));
    write_register(8'h0A, 16'd0);
    read_register(8'h0B, value);
    check(value[0], $sformatf("STATUS %h in the restart window", value));

    wait (time_stamp == 48'(RESTART_TIME + 4500));
    check(traces == 11, $sformatf("%0d trace packets", traces));
    check(records == 11, $sformatf("%0d records", records));
    for (int c = 0; c < CHANNELS; c++) begin
      check(expected_time[c].size() == 0, $sformatf("channel %0d: %0d triggers missing", c, expected_time[c].size()));
    end
    read_register(8'h16, value);
    check(value == 16'd0, $sformatf("channel 0 LOST_LO %0d after the restart", value));
    read_register(8'h26, value);
    check(value == 16'd2, $sformatf("channel 1 LOST_LO %0d after the restart", value));
    read_register(8'h36, value);
    check(value == 16'd1, $sformatf("channel 2 LOST_LO %0d after the restart", value));
    read_register(8'h0B, value);
    check(value == 16'd0, $sformatf("STATUS %h after the restart window", value));

    // BIST, after which the core starts again from its reset state
    @(posedge clk);
    #1;
    bist_start = 1'b1;
    @(posedge clk);
    #1;
    bist_start = 1'b0;
    check(!bist_done, "bist_done not cleared by the start");
    wait (bist_done);
    check(bist_fail == '0, $sformatf("BIST fail bits %b", bist_fail));
    repeat (4) @(posedge clk);
    read_register(8'h07, value);
    check(value == 16'd256, $sformatf("TRACE_LENGTH %0d after BIST", value));
    read_register(8'h0B, value);
    check(value[1] && (value[6:2] == 5'd0), $sformatf("STATUS %h after BIST", value));

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
