// ============================================================================
// tm_bank.sv : bank partition with data, link and free-cell store
// ============================================================================

module tm_bank
  import tm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [SCAN_PER_BANK-1:0]   scan_in,
  output logic [SCAN_PER_BANK-1:0]   scan_out,
  input  logic [DATA_BITS-1:0]       s0_data,
  input  logic [HDR_BITS-1:0]        s0_hdr,
  input  logic [3:0]                 s0_inject,
  input  logic [DATA_BITS-1:0]       s1_data,
  input  logic [HDR_BITS-1:0]        s1_hdr,
  input  logic [3:0]                 s1_inject,
  input  logic [INDEX_BITS-1:0]      wr0_index,
  input  logic [INDEX_BITS-1:0]      wr1_index,
  input  logic                       wr_en,
  input  logic                       wr_stream,
  input  logic [INDEX_BITS-1:0]      rd0_index,
  input  logic [INDEX_BITS-1:0]      rd1_index,
  input  logic                       rd_en,
  input  logic                       rd_port,
  input  logic [INDEX_BITS-1:0]      wk0_index,
  input  logic [INDEX_BITS-1:0]      wk1_index,
  input  logic                       wk_en,
  input  logic                       wk_sel,
  input  logic [INDEX_BITS-1:0]      lw0_index,
  input  logic [LINK_BITS-1:0]       lw0_data,
  input  logic [INDEX_BITS-1:0]      lw1_index,
  input  logic [LINK_BITS-1:0]       lw1_data,
  input  logic [1:0]                 lw_en,
  output logic                       rd_valid,
  output logic                       rd_port_out,
  output logic [DATA_BITS-1:0]       rd_data,
  output logic [HDR_BITS-1:0]        rd_hdr,
  output logic                       rd_err,
  output logic                       rd_fixed,
  output logic [LINK_BITS-1:0]       lk_data,
  output logic [3:0]                 free_valid,
  output logic [23:0]                free_index,
  output logic                       lw_done
);

  // ---------------------------------------------------------------- reset and clock gate
  logic reset_n;
  logic gated_clk;
  logic clock_enable;
  logic link_busy;
  logic read_busy;

  // The reset register runs on the free-running clock and opens the gate,
  // so a reset clears the bitmap even when no command is pending.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  tm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // scan is stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------- input registers
  logic                                  wr_en_q;
  logic                                  rd_en_q;
  logic                                  wk_en_q;
  logic [1:0]                            lw_en_q;
  logic                                  wr_stream_q;
  logic                                  rd_port_q;
  logic                                  wk_sel_q;
  logic [DATA_BITS-1:0]                  s0_data_q;
  logic [HDR_BITS-1:0]                   s0_hdr_q;
  logic [3:0]                            s0_inject_q;
  logic [DATA_BITS-1:0]                  s1_data_q;
  logic [HDR_BITS-1:0]                   s1_hdr_q;
  logic [3:0]                            s1_inject_q;
  logic [INDEX_BITS-1:0]                 wr0_index_q;
  logic [INDEX_BITS-1:0]                 wr1_index_q;
  logic [INDEX_BITS-1:0]                 rd0_index_q;
  logic [INDEX_BITS-1:0]                 rd1_index_q;
  logic [INDEX_BITS-1:0]                 wk0_index_q;
  logic [INDEX_BITS-1:0]                 wk1_index_q;
  logic [1:0][INDEX_BITS-1:0]            lw_index_q;
  logic [1:0][LINK_BITS-1:0]             lw_data_q;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      wr_en_q <= 1'b0;
      rd_en_q <= 1'b0;
      wk_en_q <= 1'b0;
      lw_en_q <= '0;
    end else begin
      wr_en_q <= wr_en;
      rd_en_q <= rd_en;
      wk_en_q <= wk_en;
      lw_en_q <= lw_en;
    end
  end

  always_ff @(posedge gated_clk) begin
    wr_stream_q <= wr_stream;
    rd_port_q   <= rd_port;
    wk_sel_q    <= wk_sel;
    s0_data_q   <= s0_data;
    s0_hdr_q    <= s0_hdr;
    s0_inject_q <= s0_inject;
    s1_data_q   <= s1_data;
    s1_hdr_q    <= s1_hdr;
    s1_inject_q <= s1_inject;
    wr0_index_q <= wr0_index;
    wr1_index_q <= wr1_index;
    rd0_index_q <= rd0_index;
    rd1_index_q <= rd1_index;
    wk0_index_q <= wk0_index;
    wk1_index_q <= wk1_index;
    lw_index_q  <= {lw1_index, lw0_index};
    lw_data_q   <= {lw1_data, lw0_data};
  end

  // open while a command arrives or any stage holds work
  assign clock_enable = wr_en
                      | rd_en
                      | wk_en
                      | (|lw_en)
                      | wr_en_q
                      | rd_en_q
                      | wk_en_q
                      | (|lw_en_q)
                      | link_busy
                      | read_busy
                      | ~reset_n;

  // ---------------------------------------------------------------- steering
  logic                  data_enable;
  logic [INDEX_BITS-1:0] data_address;
  logic [INDEX_BITS-1:0] write_index;
  logic                  link_read;
  logic [INDEX_BITS-1:0] link_index;

  tm_bank_steer u_steer (
    .write          (wr_en_q),
    .write_stream   (wr_stream_q),
    .write_index_0  (wr0_index_q),
    .write_index_1  (wr1_index_q),
    .port_read      (rd_en_q),
    .port           (rd_port_q),
    .port_index_0   (rd0_index_q),
    .port_index_1   (rd1_index_q),
    .walker_read    (wk_en_q),
    .walker         (wk_sel_q),
    .walker_index_0 (wk0_index_q),
    .walker_index_1 (wk1_index_q),
    .data_enable    (data_enable),
    .data_address   (data_address),
    .write_index    (write_index),
    .link_read      (link_read),
    .link_index     (link_index)
  );

  // ---------------------------------------------------------------- data store
  logic [3:0][127:0] lane_write_data;
  logic [63:0]       check_write_data;
  logic [3:0][127:0] lane_read_data;
  logic [63:0]       check_read_data;

  tm_bank_write u_write (
    .stream     (wr_stream_q),
    .s0_data    (s0_data_q),
    .s0_hdr     (s0_hdr_q),
    .s0_inject  (s0_inject_q),
    .s1_data    (s1_data_q),
    .s1_hdr     (s1_hdr_q),
    .s1_inject  (s1_inject_q),
    .lane_data  (lane_write_data),
    .check_word (check_write_data)
  );

  tm_sram_256x128 u_data_sram_0 (
    .clk        (gated_clk),
    .enable     (data_enable),
    .write      (wr_en_q),
    .address    (data_address),
    .write_data (lane_write_data[0]),
    .read_data  (lane_read_data[0])
  );

  tm_sram_256x128 u_data_sram_1 (
    .clk        (gated_clk),
    .enable     (data_enable),
    .write      (wr_en_q),
    .address    (data_address),
    .write_data (lane_write_data[1]),
    .read_data  (lane_read_data[1])
  );

  tm_sram_256x128 u_data_sram_2 (
    .clk        (gated_clk),
    .enable     (data_enable),
    .write      (wr_en_q),
    .address    (data_address),
    .write_data (lane_write_data[2]),
    .read_data  (lane_read_data[2])
  );

  tm_sram_256x128 u_data_sram_3 (
    .clk        (gated_clk),
    .enable     (data_enable),
    .write      (wr_en_q),
    .address    (data_address),
    .write_data (lane_write_data[3]),
    .read_data  (lane_read_data[3])
  );

  tm_sram_256x64 u_check_sram (
    .clk        (gated_clk),
    .enable     (data_enable),
    .write      (wr_en_q),
    .address    (data_address),
    .write_data (check_write_data),
    .read_data  (check_read_data)
  );

  tm_bank_read u_read (
    .clk         (gated_clk),
    .reset_n     (reset_n),
    .read        (rd_en_q),
    .port        (rd_port_q),
    .lane_data   (lane_read_data),
    .check_word  (check_read_data),
    .rd_valid    (rd_valid),
    .rd_port_out (rd_port_out),
    .rd_data     (rd_data),
    .rd_hdr      (rd_hdr),
    .rd_err      (rd_err),
    .rd_fixed    (rd_fixed),
    .busy        (read_busy)
  );

  // ---------------------------------------------------------------- link store
  logic                  link_enable;
  logic                  link_write;
  logic [INDEX_BITS-1:0] link_address;
  logic [63:0]           link_write_data;
  logic [63:0]           link_read_data;

  tm_bank_link_store u_link_store (
    .clk               (gated_clk),
    .reset_n           (reset_n),
    .read              (link_read),
    .read_index        (link_index),
    .push              (lw_en_q),
    .push_index        (lw_index_q),
    .push_data         (lw_data_q),
    .memory_enable     (link_enable),
    .memory_write      (link_write),
    .memory_address    (link_address),
    .memory_write_data (link_write_data),
    .memory_read_data  (link_read_data),
    .lk_data           (lk_data),
    .lw_done           (lw_done),
    .busy              (link_busy)
  );

  tm_sram_256x64 u_link_sram (
    .clk        (gated_clk),
    .enable     (link_enable),
    .write      (link_write),
    .address    (link_address),
    .write_data (link_write_data),
    .read_data  (link_read_data)
  );

  // ---------------------------------------------------------------- free cells
  tm_bank_bitmap u_bitmap (
    .clk              (gated_clk),
    .reset_n          (reset_n),
    .allocate         (wr_en_q),
    .allocate_index   (write_index),
    .deallocate       (link_read),
    .deallocate_index (link_index),
    .free_valid       (free_valid),
    .free_index       (free_index)
  );

  // ---------------------------------------------------------------- command checks
  // Disabled until the reset has been seen, and while the reset register is
  // unknown or low, so that neither a four-state nor a random start fires
  // them before the first reset edge. The flag feeds only these checks, so
  // synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_write_with_port_read: assert property (@(posedge gated_clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !(wr_en_q && rd_en_q));

  no_walker_with_port_read: assert property (@(posedge gated_clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !(wk_en_q && rd_en_q));

endmodule
