// Stand-in for the partition in the top smoke test: registers, a packet source and a BIST answer
module dpp_partition #(
  parameter int CHANNELS = 3) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [14*CHANNELS-1:0]  adc_data,
  input  logic [47:0]             time_stamp,
  input  logic                    veto,
  input  logic                    cfg_select,
  input  logic [7:0]              cfg_address,
  input  logic [15:0]             cfg_write_data,
  input  logic                    cfg_write,
  input  logic                    cfg_read,
  output logic [15:0]             cfg_read_data,
  output logic                    cfg_read_valid,
  output logic [15:0]             event_data,
  output logic                    event_valid,
  output logic                    event_last,
  input  logic                    event_ready,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic [3:0]              bist_fail);

  import top_smoke_pkg::*;

  // Register 0xF0 queues packets: [7:0] count, [15:8] trace length in stream words
  // (0: mixed). Register 0xF1 sets the packet mode, 0xF2 bit 0 sends without bubbles,
  // and 0xF3 [3:0] gives the fail bits that the next BIST run reports.
  localparam logic [7:0] PACKET_COMMAND = 8'hF0;
  localparam logic [7:0] PACKET_MODE = 8'hF1;
  localparam logic [7:0] PACKET_PACE = 8'hF2;
  localparam logic [7:0] BIST_RESULT = 8'hF3;

  int          index;
  logic [15:0] registers [256];
  logic        read_stage;
  logic [7:0]  read_address;
  int          packets_queued;
  int          packets_sent;
  int          trace_words;
  int          word_position;
  int          words;
  int          bist_count;
  int          alignment_checks;
  int          packet_mode;
  logic        no_bubbles;
  longint      last_packet_cycle;
  longint      cycle;
  logic [15:0] random;
  logic        write_pending;
  logic [7:0]  write_address;
  logic [15:0] write_value;

  // The instance name gives the partition index.
  initial begin
    string path;
    path = $sformatf("%m");
    index = 0;
    for (int i = 0; i + 11 < path.len(); i++) begin
      if (path.substr(i, i + 10) == "u_partition") begin
        index = path.getc(i + 11) - "0";
      end
    end
  end

  assign scan_out = '0;

  // configuration bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 256; r++) begin
        registers[r] <= '0;
      end
      registers[0] <= 16'h5000 + 16'(CHANNELS);
      read_stage <= 1'b0;
      cfg_read_valid <= 1'b0;
      cfg_read_data <= '0;
      write_pending <= 1'b0;
    end else begin
      read_stage <= cfg_select && cfg_read;
      read_address <= cfg_address;
      cfg_read_valid <= read_stage;
      cfg_read_data <= read_stage ? registers[read_address] : 16'hDEAD;
      write_pending <= cfg_select && cfg_write;
      write_address <= cfg_address;
      write_value <= cfg_write_data;
      if (write_pending) begin
        registers[write_address] <= write_value;
      end
      if (cfg_write || cfg_read) begin
        assert (cfg_select || !cfg_write || !cfg_read) else $error("strobes together");
      end
    end
  end

  // packet source with bubbles
  always_ff @(posedge clk or negedge rst_n) begin
    int sent_next;
    int position_next;
    if (!rst_n) begin
      packets_queued <= 0;
      packets_sent <= 0;
      trace_words <= 0;
      packet_mode <= 0;
      no_bubbles <= 1'b0;
      word_position <= 0;
      event_valid <= 1'b0;
      event_last <= 1'b0;
      event_data <= '0;
      random <= 16'hACE1 ^ 16'(index * 4321);
    end else begin
      random <= {random[14:0], random[15] ^ random[13] ^ random[12] ^ random[10]};
      if (write_pending && (write_address == PACKET_COMMAND)) begin
        packets_queued <= packets_queued + int'(write_value[7:0]);
        trace_words <= int'(write_value[15:8]);
      end
      if (write_pending && (write_address == PACKET_MODE)) begin
        packet_mode <= int'(write_value[1:0]);
      end
      if (write_pending && (write_address == PACKET_PACE)) begin
        no_bubbles <= write_value[0];
      end
      sent_next = packets_sent;
      position_next = word_position;
      if (event_valid && event_ready) begin
        if (event_last) begin
          sent_next = sent_next + 1;
          position_next = 0;
          last_packet_cycle <= cycle;
        end else begin
          position_next = position_next + 1;
        end
      end
      packets_sent <= sent_next;
      word_position <= position_next;
      if (!event_valid || event_ready) begin
        if ((sent_next < packets_queued) && (no_bubbles || (random[2:0] != 3'd0))) begin
          words = packet_words(sent_next, packet_mode, trace_words);
          event_valid <= 1'b1;
          event_data <= link_word(index, sent_next, packet_mode, position_next, words);
          event_last <= position_next == 4 * words - 1;
        end else begin
          event_valid <= 1'b0;
        end
      end
    end
  end

  // Every sample must arrive with its own time stamp (the testbench drives T + channel).
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode && (time_stamp != '0)) begin
      for (int c = 0; c < CHANNELS; c++) begin
        assert (adc_data[14*c +: 14] == 14'(time_stamp + 48'(CHANNELS * index + c)))
          else $error("partition %0d channel %0d: sample %0d with time stamp %0d", index, c, adc_data[14*c +: 14], time_stamp);
      end
      assert (veto == time_stamp[2]) else $error("partition %0d: veto not aligned", index);
      alignment_checks <= alignment_checks + 1;
    end
  end

  initial alignment_checks = 0;
  initial cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // BIST answer: done 200 cycles after the start pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_count <= 0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (bist_start) begin
      bist_count <= 200;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (bist_count > 1) begin
      bist_count <= bist_count - 1;
    end else if (bist_count == 1) begin
      bist_count <= 0;
      bist_done <= 1'b1;
      bist_fail <= registers[BIST_RESULT][3:0];
    end
  end

endmodule
