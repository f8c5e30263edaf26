// Packet contents shared by the partition stand-in and the top smoke testbench
package top_smoke_pkg;

  // Packet n of a partition is a record every third time (mode 0), never (mode 1),
  // always (mode 2) or every second time (mode 3). A length override (in stream
  // words) makes every trace that long.
  function automatic bit is_record(input int n, input int mode);
    if (mode == 1) begin
      return 0;
    end
    if (mode == 2) begin
      return 1;
    end
    if (mode == 3) begin
      return (n % 2) == 1;
    end
    return (n % 3) == 2;
  endfunction

  function automatic int packet_words(input int n, input int mode, input int trace_words);
    if (is_record(n, mode)) begin
      return 2;
    end
    if (trace_words != 0) begin
      return trace_words;
    end
    return 3 + (n % 5);
  endfunction

  // Link word k of packet n, as the partition sends it (partition field 0).
  function automatic logic [15:0] link_word(input int partition, input int n, input int mode, input int k,
                                            input int words);
    logic [1:0] channel;
    channel = 2'(n % 3);
    if (k < 3) begin
      return 16'(partition * 4099 + n * 31 + k * 7);
    end
    if (k == 3) begin
      if (is_record(n, mode)) begin
        return {2'b10, 2'b00, channel, 1'b1, 1'b0, 1'b1, 7'd0};
      end
      return {2'b01, 2'b00, channel, 10'(words - 1)};
    end
    if (is_record(n, mode)) begin
      if (k < 7) begin
        return 16'(partition * 777 + n * 13 + k);
      end
      return {8'h00, 8'(n * 5 + partition)};
    end
    return {2'b00, 14'(partition * 4096 + n * 64 + k)};
  endfunction

  // Stream word i of packet n as it must leave the top.
  function automatic logic [63:0] stream_word(input int partition, input int n, input int mode, input int i,
                                              input int words);
    logic [63:0] word;
    for (int m = 0; m < 4; m++) begin
      word[16*m +: 16] = link_word(partition, n, mode, 4 * i + m, words);
    end
    if (i == 0) begin
      word[61:60] = 2'(partition);
    end
    return word;
  endfunction

endpackage
