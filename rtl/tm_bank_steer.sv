// ============================================================================
// tm_bank_steer.sv : data and link access steering of a bank
// ============================================================================

module tm_bank_steer (
  input  logic       write,
  input  logic       write_stream,
  input  logic [7:0] write_index_0,
  input  logic [7:0] write_index_1,
  input  logic       port_read,
  input  logic       port,
  input  logic [7:0] port_index_0,
  input  logic [7:0] port_index_1,
  input  logic       walker_read,
  input  logic       walker,
  input  logic [7:0] walker_index_0,
  input  logic [7:0] walker_index_1,
  output logic       data_enable,
  output logic [7:0] data_address,
  output logic [7:0] write_index,
  output logic       link_read,
  output logic [7:0] link_index
);

  logic [7:0] port_index;
  logic [7:0] walker_index;

  assign write_index  = write_stream ? write_index_1 : write_index_0;
  assign port_index   = port ? port_index_1 : port_index_0;
  assign walker_index = walker ? walker_index_1 : walker_index_0;

  // data macros take a write or a port read
  assign data_enable  = write | port_read;
  assign data_address = write ? write_index : port_index;

  // link macro reads for a port first, then a walker
  assign link_read  = port_read | walker_read;
  assign link_index = port_read ? port_index : walker_index;

endmodule
