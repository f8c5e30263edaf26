// One level's SRAMs with their engine and a functional traffic source that checks read data
module memory_bist_harness #(
  parameter int NUM_1P = 1,
  parameter int NUM_2P = 4) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  output logic                     core_hold,
  output logic                     done,
  output logic [NUM_1P+NUM_2P-1:0] fail,
  output logic                     bist_enable,
  output int                       functional_errors,
  output int                       functional_reads);

  localparam int SLOTS_2P = NUM_2P > 0 ? NUM_2P : 1;

  logic [NUM_1P-1:0]      bist_1p_enable;
  logic [NUM_1P-1:0]      bist_1p_write;
  logic [NUM_1P-1:0]      bist_1p_read;
  logic [NUM_1P*9-1:0]    bist_1p_address;
  logic [NUM_1P*64-1:0]   bist_1p_write_data;
  logic [NUM_1P*64-1:0]   bist_1p_read_data;
  logic [SLOTS_2P-1:0]    bist_2p_enable;
  logic [SLOTS_2P-1:0]    bist_2p_write;
  logic [SLOTS_2P-1:0]    bist_2p_read;
  logic [SLOTS_2P*9-1:0]  bist_2p_write_address;
  logic [SLOTS_2P*9-1:0]  bist_2p_read_address;
  logic [SLOTS_2P*16-1:0] bist_2p_write_data;
  logic [SLOTS_2P*16-1:0] bist_2p_read_data;

  memory_bist #(.NUM_1P(NUM_1P), .NUM_2P(NUM_2P)) u_bist (
    .clk,
    .rst_n,
    .start,
    .core_hold,
    .done,
    .fail,
    .bist_1p_enable,
    .bist_1p_write,
    .bist_1p_read,
    .bist_1p_address,
    .bist_1p_write_data,
    .bist_1p_read_data,
    .bist_2p_enable,
    .bist_2p_write,
    .bist_2p_read,
    .bist_2p_write_address,
    .bist_2p_read_address,
    .bist_2p_write_data,
    .bist_2p_read_data);

  assign bist_enable = bist_1p_enable[0];

  // Internal core reset as the partition builds it, one register after core_hold.
  // The wrappers stay on rst_n, the slowest case for MEN to fall.
  logic core_rst_n;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= ~core_hold;
    end
  end

  // Functional traffic. The single-port macros write word cycle/2 on even cycles and read
  // it back on odd ones. The two-port macros write word cycle and read word cycle-2.
  logic [9:0] cycle;
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 10'd1;
    end
  end

  logic       reading;
  logic [8:0] word;
  logic [8:0] two_port_write_address;
  logic [8:0] two_port_read_address;
  assign reading = core_rst_n && (cycle >= 10'd2);
  assign word = cycle[9:1];
  assign two_port_write_address = cycle[8:0];
  assign two_port_read_address = cycle[8:0] - 9'd2;

  function automatic logic [63:0] pattern(input logic [8:0] address, input int macro);
    return {address, 7'(macro), address, 7'(macro), address, 7'(macro), address, 7'(macro)} ^ 64'h0F1E_2D3C_4B5A_6978;
  endfunction

  // requests three cycles back
  logic [2:0] single_port_check;
  logic [2:0] two_port_check;
  logic [8:0] single_port_word [3];
  logic [8:0] two_port_word [3];
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      single_port_check <= '0;
      two_port_check <= '0;
    end else begin
      single_port_check <= {single_port_check[1:0], reading && cycle[0]};
      two_port_check <= {two_port_check[1:0], reading};
    end
  end

  always_ff @(posedge clk) begin
    single_port_word[0] <= word;
    single_port_word[1] <= single_port_word[0];
    single_port_word[2] <= single_port_word[1];
    two_port_word[0] <= two_port_read_address;
    two_port_word[1] <= two_port_word[0];
    two_port_word[2] <= two_port_word[1];
  end

  logic [NUM_1P+NUM_2P-1:0] read_error;
  logic [NUM_1P+NUM_2P-1:0] read_check;

  for (genvar i = 0; i < NUM_1P; i++) begin : g_1p
    logic [63:0] read_data;

    sram_512x64 u_sram (
      .clk,
      .rst_n,
      .enable(core_rst_n),
      .write(~cycle[0]),
      .address(word),
      .write_data(pattern(word, i)),
      .read_data,
      .bist_enable(bist_1p_enable[i]),
      .bist_write(bist_1p_write[i]),
      .bist_read(bist_1p_read[i]),
      .bist_address(bist_1p_address[i*9 +: 9]),
      .bist_write_data(bist_1p_write_data[i*64 +: 64]));

    assign bist_1p_read_data[i*64 +: 64] = read_data;
    assign read_check[i] = core_rst_n && single_port_check[2];
    assign read_error[i] = read_check[i] && (read_data != pattern(single_port_word[2], i));
  end

  for (genvar i = 0; i < NUM_2P; i++) begin : g_2p
    logic [15:0] read_data;

    sram_512x16_2p u_sram (
      .clk,
      .rst_n,
      .write_enable(core_rst_n),
      .write_address(two_port_write_address),
      .write_data(pattern(two_port_write_address, NUM_1P + i)[15:0]),
      .read_enable(reading),
      .read_address(two_port_read_address),
      .read_data,
      .bist_enable(bist_2p_enable[i]),
      .bist_write(bist_2p_write[i]),
      .bist_write_address(bist_2p_write_address[i*9 +: 9]),
      .bist_write_data(bist_2p_write_data[i*16 +: 16]),
      .bist_read(bist_2p_read[i]),
      .bist_read_address(bist_2p_read_address[i*9 +: 9]));

    assign bist_2p_read_data[i*16 +: 16] = read_data;
    assign read_check[NUM_1P+i] = core_rst_n && two_port_check[2];
    assign read_error[NUM_1P+i] = read_check[NUM_1P+i] && (read_data != pattern(two_port_word[2], NUM_1P + i)[15:0]);
  end

  if (NUM_2P == 0) begin : g_no_2p
    assign bist_2p_read_data = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      functional_errors <= 0;
      functional_reads <= 0;
    end else begin
      functional_reads <= functional_reads + $countones(read_check);
      functional_errors <= functional_errors + $countones(read_error);
    end
  end

endmodule
