// ==============================================================================
//  good.v
//  Macro pins from registers without reset
// ==============================================================================

module memory_pins (clk, rst_n, enable, host_data, read_data);
  input clk;
  input rst_n;
  input enable;
  input host_data;
  output [15:0] read_data;

  wire high;
  wire low;
  wire reset_high;
  wire select;
  wire host_address;
  wire function_address;
  wire address;
  wire data_register;
  wire lockup;
  wire data_buffered;
  wire data_delayed;
  wire data;
  wire data_alias;
  wire memory_enable;

  // ties
  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_buf_1 reset_buffer (.X(reset_high), .A(high));

  // address
  sg13g2_sdfrbpq_1 select_reg (.Q(select), .CLK(clk), .D(enable), .RESET_B(high), .SCD(low), .SCE(low));
  sg13g2_sdfrbpq_1 host_address_reg (.Q(host_address), .CLK(clk), .D(host_data), .RESET_B(reset_high), .SCD(low), .SCE(low));
  sg13g2_sdfrbpq_1 function_address_reg (.Q(function_address), .CLK(clk), .D(enable), .RESET_B(high), .SCD(low), .SCE(low));
  sg13g2_mux2_1 address_mux (.X(address), .A0(function_address), .A1(host_address), .S(select));

  // data
  sg13g2_sdfrbpq_1 data_reg (.Q(data_register), .CLK(clk), .D(host_data), .RESET_B(high), .SCD(low), .SCE(low));
  sg13g2_dllrq_1 data_lockup (.Q(lockup), .D(data_register), .GATE_N(clk), .RESET_B(high));
  sg13g2_buf_1 data_buffer (.X(data_buffered), .A(lockup));
  sg13g2_dlygate4sd3_1 data_delay (.X(data_delayed), .A(data_buffered));
  sg13g2_inv_1 data_inverter (.Y(data), .A(data_delayed));
  assign data_alias = data;

  // enables may reset
  sg13g2_sdfrbpq_1 enable_reg (.Q(memory_enable), .CLK(clk), .D(enable), .RESET_B(rst_n), .SCD(low), .SCE(low));

  // memory
  RM_IHPSG13_1P_256x16_c2_bm_bist memory (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(memory_enable),
    .A_REN(memory_enable),
    .A_DLY(high),
    .A_ADDR({address, function_address, address, low, low, low, low, low}),
    .A_DIN({data_alias, data_alias, data_alias, data_alias, data_alias, data_alias, data_alias, data_alias,
            data_alias, data_alias, data_alias, data_alias, data_alias, data_alias, data_alias, data}),
    .A_BM({high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(low),
    .A_BIST_MEN(low),
    .A_BIST_WEN(low),
    .A_BIST_REN(low),
    .A_BIST_ADDR({low, low, low, low, low, low, low, low}),
    .A_BIST_DIN({low, high, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .A_BIST_BM({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .A_DOUT(read_data)
  );
endmodule
