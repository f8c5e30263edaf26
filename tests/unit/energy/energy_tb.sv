// Energy side testbench: replays a stimulus file and logs events, results and status for the model.
module energy_tb;

  parameter int CHANNELS = 3;
  parameter int LAG = 3;

  localparam int DEPTH = 1 << 19;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // Stimulus record of one cycle
  // [63:0] lane samples, [68:64] restored_time, [69] restart, [71:70] decimation_code, [79:72] rise,
  // [88:80] gap, [104:89] pole_zero, [108:105] crossing of this sample, [112:109] accept request,
  // [113] veto of this sample, [114] result_ready
  logic [127:0] stimulus [DEPTH];

  logic [15*CHANNELS-1:0] restored_sample;
  logic [4:0]             restored_time;
  logic                   restart;
  logic [1:0]             decimation_code;
  logic [7:0]             rise;
  logic [8:0]             gap;
  logic [15:0]            pole_zero;
  logic [CHANNELS-1:0]    crossing;
  logic [CHANNELS-1:0]    accepted;
  logic [4:0]             crossing_time;
  logic                   crossing_veto;
  logic                   result_ready;

  logic [16*CHANNELS-1:0] step_word;
  logic                   frame_start;
  logic [8:0]             step_index;
  logic                   step_saturated;
  logic                   step_active;
  logic                   filter_restart;
  logic [63:0]            history_word;
  logic                   tap_rise;
  logic                   tap_gap;
  logic                   tap_sum;
  logic [63:0]            bist_read_data;
  logic [CHANNELS-1:0]    window_open;
  logic [CHANNELS-1:0]    pending_full;
  logic                   filling;
  logic                   result_valid;
  logic [1:0]             result_channel;
  logic [47:0]            result_energy;
  logic                   result_pileup;
  logic                   result_veto;
  logic                   result_invalid;

  decimator #(.CHANNELS(CHANNELS)) u_decimator (
    .clk,
    .rst_n,
    .restart,
    .decimation_code,
    .restored_sample,
    .restored_time,
    .step_word,
    .frame_start,
    .step_index,
    .step_saturated,
    .step_active,
    .filter_restart
  );

  history_buffer #(.CHANNELS(CHANNELS)) u_history (
    .clk,
    .rst_n,
    .sram_rst_n      (rst_n),
    .filter_restart,
    .frame_start,
    .step_index,
    .step_saturated,
    .step_word,
    .rise,
    .gap,
    .history_word,
    .tap_rise,
    .tap_gap,
    .tap_sum,
    .bist_enable     (1'b0),
    .bist_write      (1'b0),
    .bist_read       (1'b0),
    .bist_address    (9'd0),
    .bist_write_data (64'd0),
    .bist_read_data
  );

  energy_filter #(.CHANNELS(CHANNELS)) u_energy (
    .clk,
    .rst_n,
    .filter_restart,
    .decimation_code,
    .rise,
    .gap,
    .pole_zero,
    .step_word,
    .history_word    (history_word[16*CHANNELS-1:0]),
    .tap_rise,
    .tap_gap,
    .tap_sum,
    .step_index,
    .step_saturated,
    .step_active,
    .restored_time,
    .crossing,
    .accepted,
    .crossing_time,
    .crossing_veto,
    .window_open,
    .pending_full,
    .filling,
    .result_valid,
    .result_channel,
    .result_energy,
    .result_pileup,
    .result_veto,
    .result_invalid,
    .result_ready
  );

  string stimulus_file;
  string log_file;
  int    cycles;
  int    log_handle;
  int    cycle;
  int    errors;

  logic [CHANNELS-1:0] previous_pending_full;
  logic                previous_filling;
  logic [CHANNELS-1:0] previous_accepted;
  logic                previous_stall;
  logic [52:0]         previous_result;

  // Inputs of one cycle
  // The decision inputs of a sample come LAG cycles after its restored sample, and a crossing is accepted
  // as the channel side would, from pending_full and filling of the cycle before.
  task automatic drive(input int t);
    logic [127:0] now;
    logic [127:0] decided;
    now = stimulus[t];
    decided = (t >= LAG) ? stimulus[t-LAG] : '0;
    for (int c = 0; c < CHANNELS; c++) begin
      restored_sample[15*c +: 15] = now[16*c +: 15];
    end
    restored_time = now[68:64];
    restart = now[69];
    decimation_code = now[71:70];
    rise = now[79:72];
    gap = now[88:80];
    pole_zero = now[104:89];
    result_ready = now[114];
    crossing_time = decided[68:64];
    crossing_veto = decided[113];
    crossing = decided[105+:CHANNELS];
    accepted = decided[105+:CHANNELS] & decided[109+:CHANNELS] & ~previous_pending_full & ~previous_accepted;
    if (previous_filling) begin
      accepted = '0;
    end
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "no +stimulus= file");
    end
    if (!$value$plusargs("log=%s", log_file)) begin
      $fatal(1, "no +log= file");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles= count");
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    log_handle = $fopen(log_file, "w");
    errors = 0;
    previous_pending_full = '0;
    previous_filling = 1'b1;
    previous_accepted = '0;
    previous_stall = 1'b0;
    previous_result = '0;
    restored_sample = '0;
    restored_time = '0;
    restart = 1'b0;
    decimation_code = '0;
    rise = 8'd1;
    gap = 9'd1;
    pole_zero = '0;
    crossing = '0;
    accepted = '0;
    crossing_time = '0;
    crossing_veto = 1'b0;
    result_ready = 1'b0;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < cycles; cycle++) begin
      drive(cycle);
      @(posedge clk);
      if (accepted != '0) begin
        $fdisplay(log_handle, "A %0d %h", cycle, accepted);
      end
      $fdisplay(log_handle, "S %0d %h %0d %h", cycle, window_open, filling, pending_full);
      if (result_valid && result_ready) begin
        $fdisplay(log_handle, "R %0d %0d %h %0d %0d %0d", cycle, result_channel, result_energy, result_pileup, result_veto, result_invalid);
      end
      if (previous_stall && !(result_valid && {result_channel, result_energy, result_pileup, result_veto, result_invalid} == previous_result)) begin
        $display("ERROR cycle %0d: result changed while waiting for ready", cycle);
        errors++;
      end
      previous_stall = result_valid && !result_ready;
      previous_result = {result_channel, result_energy, result_pileup, result_veto, result_invalid};
      previous_pending_full = pending_full;
      previous_filling = filling;
      previous_accepted = accepted;
      @(negedge clk);
    end

    $fclose(log_handle);
    if (errors == 0) begin
      $display("DONE %0d cycles", cycles);
    end else begin
      $display("FAIL %0d handshake errors", errors);
    end
    $finish;
  end

endmodule
