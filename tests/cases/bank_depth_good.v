module bank_case(clk, index, select, load, hold);
  input clk;
  input index;
  input select;
  input load;
  input hold;
  wire [63:0] read_word_0;
  wire [63:0] read_word_1;
  wire request_0;
  wire request_wire_0;
  wire row_0;
  wire read_enable_0;
  wire return_0;
  wire request_1;
  wire request_wire_1;
  wire row_1;
  wire read_enable_1;
  wire return_1;
  wire selected;
  wire crossbar;
  wire wire_word;
  wire data_next_0;
  wire engine_data_0;
  wire data_next_1;
  wire engine_data_1;
  DFFHQNx1_ASAP7_75t_R \u_counter_table.read_request_index[0]$_DFF_P_  (
    .CLK(clk),
    .D(index),
    .QN(request_0)
  );
  BUFx2_ASAP7_75t_R request_buffer_0 (
    .A(request_0),
    .Y(request_wire_0)
  );
  DFFHQNx1_ASAP7_75t_R \u_counter_table.bank_row[0]$_DFF_P_  (
    .CLK(clk),
    .D(request_wire_0),
    .QN(row_0)
  );
  INVx1_ASAP7_75t_R enable_inverter_0 (
    .A(row_0),
    .Y(read_enable_0)
  );
  fakeregfile_128x64 \u_counter_table.u_bank0.u_macro  (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable_0),
    .raddr_in({ row_0, row_0, row_0, row_0, row_0, row_0, row_0 }),
    .rdata_out(read_word_0),
    .wen_in(1'b0),
    .waddr_in(7'h00),
    .wdata_in(64'h0000000000000000),
    .wmask_in(64'hffffffffffffffff)
  );
  DFFHQNx1_ASAP7_75t_R \u_counter_table.return_word[0]$_DFF_P_  (
    .CLK(clk),
    .D(read_word_0[0]),
    .QN(return_0)
  );
  DFFHQNx1_ASAP7_75t_R \u_counter_table.read_request_index[1]$_DFF_P_  (
    .CLK(clk),
    .D(index),
    .QN(request_1)
  );
  BUFx2_ASAP7_75t_R request_buffer_1 (
    .A(request_1),
    .Y(request_wire_1)
  );
  DFFHQNx1_ASAP7_75t_R \u_counter_table.bank_row[1]$_DFF_P_  (
    .CLK(clk),
    .D(request_wire_1),
    .QN(row_1)
  );
  INVx1_ASAP7_75t_R enable_inverter_1 (
    .A(row_1),
    .Y(read_enable_1)
  );
  fakeregfile_128x64 \u_counter_table.u_bank1.u_macro  (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable_1),
    .raddr_in({ row_1, row_1, row_1, row_1, row_1, row_1, row_1 }),
    .rdata_out(read_word_1),
    .wen_in(1'b0),
    .waddr_in(7'h00),
    .wdata_in(64'h0000000000000000),
    .wmask_in(64'hffffffffffffffff)
  );
  DFFHQNx1_ASAP7_75t_R \u_counter_table.return_word[1]$_DFF_P_  (
    .CLK(clk),
    .D(read_word_1[0]),
    .QN(return_1)
  );
  AO22x1_ASAP7_75t_R bank_select (
    .A1(return_0),
    .A2(select),
    .B1(return_1),
    .B2(hold),
    .Y(selected)
  );
  DFFHQNx1_ASAP7_75t_R \u_counter_table.crossbar_word[0]$_DFF_P_  (
    .CLK(clk),
    .D(selected),
    .QN(crossbar)
  );
  DFFHQNx1_ASAP7_75t_R \u_counter_table.wire_word[0]$_DFF_P_  (
    .CLK(clk),
    .D(crossbar),
    .QN(wire_word)
  );
  AO22x1_ASAP7_75t_R data_hold_0 (
    .A1(engine_data_0),
    .A2(hold),
    .B1(wire_word),
    .B2(load),
    .Y(data_next_0)
  );
  DFFHQNx1_ASAP7_75t_R \u_engine_0.counter_read_data[0]$_DFF_P_  (
    .CLK(clk),
    .D(data_next_0),
    .QN(engine_data_0)
  );
  AO22x1_ASAP7_75t_R data_hold_1 (
    .A1(engine_data_1),
    .A2(hold),
    .B1(wire_word),
    .B2(load),
    .Y(data_next_1)
  );
  DFFHQNx1_ASAP7_75t_R \u_engine_1.counter_read_data[0]$_DFF_P_  (
    .CLK(clk),
    .D(data_next_1),
    .QN(engine_data_1)
  );
endmodule
