// IEEE 1149.1 master of the netlist benches
module tap_master (
  input  logic tck,
  input  logic tdo,
  output logic tms,
  output logic tdi);

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // One TCK cycle: TMS and TDI change on the falling edge, TDO is taken on
  // the rising edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) step(1'b0, 1'b0, unused);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset();
    logic unused;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through one shift to Run-Test/Idle. The first bit out
  // lands in bit 0 of captured.
  task automatic scan(input bit instruction, input int length, input logic [63:0] data,
                      output logic [63:0] captured);
    logic unused;
    captured = 'x;
    step(1'b1, 1'b0, unused);
    if (instruction) begin
      step(1'b1, 1'b0, unused);
    end
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i], captured[i]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] shifted;
    scan(1'b1, 4, {60'd0, code}, shifted);
    captured = shifted[3:0];
  endtask

  task automatic data(input int length, input logic [63:0] value, output logic [63:0] captured);
    scan(1'b0, length, value, captured);
  endtask

endmodule
