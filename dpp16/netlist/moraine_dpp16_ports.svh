// Signals of every moraine_dpp16 port: those of moraine_dpp and the ADC inputs of channels 12 to 15
`include "dut_ports.svh"

logic [13:0] adc_ch12 = '0;
logic [13:0] adc_ch13 = '0;
logic [13:0] adc_ch14 = '0;
logic [13:0] adc_ch15 = '0;
