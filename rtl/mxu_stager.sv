// Stager partition
module mxu_stager #(
    parameter int DOT_DEPTH = 1
) (
    input  logic                      core_clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic                      scan_mode,
    input  logic [7:0]                scan_in,
    output logic [7:0]                scan_out,
    input  logic [4:0]                cfg_rd_limit,

    input  logic                      ld_valid,
    input  logic                      ld_slice,
    input  logic                      ld_operand,
    input  logic                      ld_buffer,
    input  logic [11:0]               ld_stride,
    input  logic [47:0]               ld_addr,
    input  logic                      ld_column,
    input  logic [3:0]                ld_tile,
    input  logic [2:0]                ld_index,

    input  logic                      mma_valid,
    input  logic [3:0]                mma_tile,
    input  logic                      mma_a_buffer,
    input  logic                      mma_b_buffer,
    input  logic                      mma_a_signed,
    input  logic                      mma_b_signed,
    input  logic                      mma_clear,
    input  logic                      mma_chain,
    input  logic [4:0]                mma_a_loads,
    input  logic [4:0]                mma_b_loads,

    input  logic                      st_valid,
    input  logic                      st_column,
    input  logic [3:0]                st_tile,
    input  logic [2:0]                st_index,
    input  logic [47:0]               st_addr,

    output logic                      ev_ld_reqd,
    output logic                      ev_ld_done,
    output logic                      ev_mma_start,
    output logic                      ev_mma_done,
    output logic                      ev_st_done,

    output logic                      l2r_req_valid,
    output logic [47:0]               l2r_req_addr,
    output logic [63:0]               l2r_req_mask,
    input  logic                      l2r_req_ready,
    input  logic                      l2r_rsp_valid,
    input  logic [511:0]              l2r_rsp_data,
    output logic                      l2r_rsp_ready,

    output logic                      l2w_valid,
    output logic [47:0]               l2w_addr,
    output logic [255:0]              l2w_slice,
    input  logic                      l2w_ready,

    output logic                      q0_bc_valid,
    output logic                      q0_bc_first,
    output logic                      q0_bc_swap,
    output logic                      q0_bc_a_signed,
    output logic                      q0_bc_b_signed,
    output logic                      q0_bc_clear,
    output logic                      q0_bc_chain,
    output logic [64*DOT_DEPTH-1:0]   q0_bc_a,
    output logic [64*DOT_DEPTH-1:0]   q0_bc_b,
    output logic                      q0_wb_valid,
    output logic [2:0]                q0_wb_row,
    output logic [3:0]                q0_wb_tile,
    output logic                      q0_pl_valid,
    output logic [2:0]                q0_pl_row,
    output logic [3:0]                q0_pl_tile,
    output logic                      q0_sl_rd_valid,
    output logic [5:0]                q0_sl_rd_addr0,
    output logic [5:0]                q0_sl_rd_addr1,
    output logic                      q0_sl_rd_half,
    output logic                      q0_sl_wr_valid,
    output logic [5:0]                q0_sl_wr_addr0,
    output logic [5:0]                q0_sl_wr_addr1,
    output logic                      q0_sl_wr_half,
    output logic [31:0]               q0_sl_wr_data0,
    output logic [31:0]               q0_sl_wr_data1,
    input  logic                      q0_sl_rd_valid_out,
    input  logic [31:0]               q0_sl_rd_data0,
    input  logic [31:0]               q0_sl_rd_data1,
    output logic                      q1_bc_valid,
    output logic                      q1_bc_first,
    output logic                      q1_bc_swap,
    output logic                      q1_bc_a_signed,
    output logic                      q1_bc_b_signed,
    output logic                      q1_bc_clear,
    output logic                      q1_bc_chain,
    output logic [64*DOT_DEPTH-1:0]   q1_bc_a,
    output logic [64*DOT_DEPTH-1:0]   q1_bc_b,
    output logic                      q1_wb_valid,
    output logic [2:0]                q1_wb_row,
    output logic [3:0]                q1_wb_tile,
    output logic                      q1_pl_valid,
    output logic [2:0]                q1_pl_row,
    output logic [3:0]                q1_pl_tile,
    output logic                      q1_sl_rd_valid,
    output logic [5:0]                q1_sl_rd_addr0,
    output logic [5:0]                q1_sl_rd_addr1,
    output logic                      q1_sl_rd_half,
    output logic                      q1_sl_wr_valid,
    output logic [5:0]                q1_sl_wr_addr0,
    output logic [5:0]                q1_sl_wr_addr1,
    output logic                      q1_sl_wr_half,
    output logic [31:0]               q1_sl_wr_data0,
    output logic [31:0]               q1_sl_wr_data1,
    input  logic                      q1_sl_rd_valid_out,
    input  logic [31:0]               q1_sl_rd_data0,
    input  logic [31:0]               q1_sl_rd_data1,
    output logic                      q2_bc_valid,
    output logic                      q2_bc_first,
    output logic                      q2_bc_swap,
    output logic                      q2_bc_a_signed,
    output logic                      q2_bc_b_signed,
    output logic                      q2_bc_clear,
    output logic                      q2_bc_chain,
    output logic [64*DOT_DEPTH-1:0]   q2_bc_a,
    output logic [64*DOT_DEPTH-1:0]   q2_bc_b,
    output logic                      q2_wb_valid,
    output logic [2:0]                q2_wb_row,
    output logic [3:0]                q2_wb_tile,
    output logic                      q2_pl_valid,
    output logic [2:0]                q2_pl_row,
    output logic [3:0]                q2_pl_tile,
    output logic                      q2_sl_rd_valid,
    output logic [5:0]                q2_sl_rd_addr0,
    output logic [5:0]                q2_sl_rd_addr1,
    output logic                      q2_sl_rd_half,
    output logic                      q2_sl_wr_valid,
    output logic [5:0]                q2_sl_wr_addr0,
    output logic [5:0]                q2_sl_wr_addr1,
    output logic                      q2_sl_wr_half,
    output logic [31:0]               q2_sl_wr_data0,
    output logic [31:0]               q2_sl_wr_data1,
    input  logic                      q2_sl_rd_valid_out,
    input  logic [31:0]               q2_sl_rd_data0,
    input  logic [31:0]               q2_sl_rd_data1,
    output logic                      q3_bc_valid,
    output logic                      q3_bc_first,
    output logic                      q3_bc_swap,
    output logic                      q3_bc_a_signed,
    output logic                      q3_bc_b_signed,
    output logic                      q3_bc_clear,
    output logic                      q3_bc_chain,
    output logic [64*DOT_DEPTH-1:0]   q3_bc_a,
    output logic [64*DOT_DEPTH-1:0]   q3_bc_b,
    output logic                      q3_wb_valid,
    output logic [2:0]                q3_wb_row,
    output logic [3:0]                q3_wb_tile,
    output logic                      q3_pl_valid,
    output logic [2:0]                q3_pl_row,
    output logic [3:0]                q3_pl_tile,
    output logic                      q3_sl_rd_valid,
    output logic [5:0]                q3_sl_rd_addr0,
    output logic [5:0]                q3_sl_rd_addr1,
    output logic                      q3_sl_rd_half,
    output logic                      q3_sl_wr_valid,
    output logic [5:0]                q3_sl_wr_addr0,
    output logic [5:0]                q3_sl_wr_addr1,
    output logic                      q3_sl_wr_half,
    output logic [31:0]               q3_sl_wr_data0,
    output logic [31:0]               q3_sl_wr_data1,
    input  logic                      q3_sl_rd_valid_out,
    input  logic [31:0]               q3_sl_rd_data0,
    input  logic [31:0]               q3_sl_rd_data1
);

    logic         reset_n;

    logic [4:0]   rd_limit;
    logic         load_valid;
    logic         load_slice;
    logic         load_operand;
    logic         load_buffer;
    logic [11:0]  load_stride;
    logic [42:0]  load_addr;
    logic         load_column;
    logic [3:0]   load_tile;
    logic [2:0]   load_index;
    logic         mma_issue;
    logic [3:0]   mma_issue_tile;
    logic         mma_issue_a_buffer;
    logic         mma_issue_b_buffer;
    logic         mma_issue_a_signed;
    logic         mma_issue_b_signed;
    logic         mma_issue_clear;
    logic         mma_issue_chain;
    logic [4:0]   mma_issue_a_loads;
    logic [4:0]   mma_issue_b_loads;
    logic         store_valid;
    logic         store_column;
    logic [3:0]   store_tile;
    logic [2:0]   store_index;
    logic [42:0]  store_addr;

    logic         line_valid;
    logic [1:0]   line_kind;
    logic [1:0]   line_entry;
    logic [511:0] line_data;
    logic         line_buffer;
    logic         line_half;
    logic         line_column;
    logic [3:0]   line_tile;
    logic [2:0]   line_index;
    logic         release_a;
    logic         release_b;
    logic         release_slice;
    logic         done_a;
    logic [1:0]   done_a_entry;
    logic         done_a_buffer;
    logic         done_b;
    logic [1:0]   done_b_entry;
    logic         done_b_buffer;
    logic         done_slice;
    logic [1:0]   done_slice_entry;

    logic         write_a_enable;
    logic [5:0]   write_a_address;
    logic [63:0]  write_a_even;
    logic [63:0]  write_a_odd;
    logic         write_b_enable;
    logic [5:0]   write_b_address;
    logic [63:0]  write_b_even;
    logic [63:0]  write_b_odd;

    logic         read_enable;
    logic [5:0]   read_address_a;
    logic [5:0]   read_address_b;
    logic         read_active;
    logic         read_a_buffer;
    logic         read_b_buffer;
    logic [4:0]   read_word;
    logic [63:0]  a_even;
    logic [63:0]  a_odd;
    logic [63:0]  b_even;
    logic [63:0]  b_odd;

    logic         beat_valid;
    logic         beat_first;
    logic         beat_swap;
    logic         beat_phase;
    logic         beat_a_signed;
    logic         beat_b_signed;
    logic         beat_clear;
    logic         beat_chain;
    logic         writeback_valid;
    logic [2:0]   writeback_row;
    logic [3:0]   writeback_tile;
    logic         writeback_sent;
    logic         preload_valid;
    logic [2:0]   preload_row;
    logic [3:0]   preload_tile;

    logic         slice_read_valid;
    logic         slice_read_column;
    logic [3:0]   slice_read_tile;
    logic [2:0]   slice_read_index;
    logic         slice_write_valid;
    logic         slice_write_column;
    logic [3:0]   slice_write_tile;
    logic [2:0]   slice_write_index;
    logic [255:0] slice_write_data;
    logic [3:0]   returned_valid;
    logic [31:0]  returned_data0 [4];
    logic [31:0]  returned_data1 [4];
    logic [255:0] returned_words;

    // Leave the scan chains to scan insertion
    assign scan_out = 8'd0;

    // Register the partition reset
    // It is asserted with rst_n, before any edge, and released at the first edge after it; in test
    // mode the register only samples rst_n.
    logic reset_clear_n;
    assign reset_clear_n = rst_n | scan_mode;

    always_ff @(posedge core_clk or negedge reset_clear_n) begin
        if (!reset_clear_n) begin
            reset_n <= 1'b0;
        end else begin
            reset_n <= rst_n;
        end
    end

    // Register the issue ports
    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            load_valid  <= 1'b0;
            mma_issue   <= 1'b0;
            store_valid <= 1'b0;
        end else begin
            load_valid  <= ld_valid;
            mma_issue   <= mma_valid;
            store_valid <= st_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        rd_limit           <= cfg_rd_limit;
        load_slice         <= ld_slice;
        load_operand       <= ld_operand;
        load_buffer        <= ld_buffer;
        load_stride        <= ld_stride;
        load_addr          <= ld_addr[47:5];
        load_column        <= ld_column;
        load_tile          <= ld_tile;
        load_index         <= ld_index;
        mma_issue_tile     <= mma_tile;
        mma_issue_a_buffer <= mma_a_buffer;
        mma_issue_b_buffer <= mma_b_buffer;
        mma_issue_a_signed <= mma_a_signed;
        mma_issue_b_signed <= mma_b_signed;
        mma_issue_clear    <= mma_clear;
        mma_issue_chain    <= mma_chain;
        mma_issue_a_loads  <= mma_a_loads;
        mma_issue_b_loads  <= mma_b_loads;
        store_column       <= st_column;
        store_tile         <= st_tile;
        store_index        <= st_index;
        store_addr         <= st_addr[47:5];
    end

    // Request lines and capture responses
    mxu_stager_l2_read u_read (
        .clk              (core_clk),
        .rst_n            (reset_n),
        .scan_mode        (scan_mode),
        .rd_limit         (rd_limit),
        .load_valid       (load_valid),
        .load_slice       (load_slice),
        .load_operand     (load_operand),
        .load_buffer      (load_buffer),
        .load_stride      (load_stride),
        .load_addr        (load_addr),
        .load_column      (load_column),
        .load_tile        (load_tile),
        .load_index       (load_index),
        .l2r_req_valid    (l2r_req_valid),
        .l2r_req_addr     (l2r_req_addr),
        .l2r_req_mask     (l2r_req_mask),
        .l2r_req_ready    (l2r_req_ready),
        .l2r_rsp_valid    (l2r_rsp_valid),
        .l2r_rsp_data     (l2r_rsp_data),
        .l2r_rsp_ready    (l2r_rsp_ready),
        .line_valid       (line_valid),
        .line_kind        (line_kind),
        .line_entry       (line_entry),
        .line_data        (line_data),
        .line_buffer      (line_buffer),
        .line_half        (line_half),
        .line_column      (line_column),
        .line_tile        (line_tile),
        .line_index       (line_index),
        .release_a        (release_a),
        .release_b        (release_b),
        .release_slice    (release_slice),
        .done_a           (done_a),
        .done_a_entry     (done_a_entry),
        .done_b           (done_b),
        .done_b_entry     (done_b_entry),
        .done_slice       (done_slice),
        .done_slice_entry (done_slice_entry),
        .ev_ld_reqd       (ev_ld_reqd),
        .ev_ld_done       (ev_ld_done)
    );

    // Write operand lines into the SRAMs
    mxu_stager_operand_writer u_writer_a (
        .clk              (core_clk),
        .rst_n            (reset_n),
        .scan_mode        (scan_mode),
        .line_load        (line_valid & (line_kind == 2'd0)),
        .line_data        (line_data),
        .line_buffer      (line_buffer),
        .line_entry       (line_entry),
        .read_active      (read_active),
        .read_buffer      (read_a_buffer),
        .read_word        (read_word),
        .write_enable     (write_a_enable),
        .write_address    (write_a_address),
        .write_data_even  (write_a_even),
        .write_data_odd   (write_a_odd),
        .line_release     (release_a),
        .load_done        (done_a),
        .load_done_entry  (done_a_entry),
        .load_done_buffer (done_a_buffer)
    );

    mxu_stager_operand_writer u_writer_b (
        .clk              (core_clk),
        .rst_n            (reset_n),
        .scan_mode        (scan_mode),
        .line_load        (line_valid & (line_kind == 2'd1)),
        .line_data        (line_data),
        .line_buffer      (line_buffer),
        .line_entry       (line_entry),
        .read_active      (read_active),
        .read_buffer      (read_b_buffer),
        .read_word        (read_word),
        .write_enable     (write_b_enable),
        .write_address    (write_b_address),
        .write_data_even  (write_b_even),
        .write_data_odd   (write_b_odd),
        .line_release     (release_b),
        .load_done        (done_b),
        .load_done_entry  (done_b_entry),
        .load_done_buffer (done_b_buffer)
    );

    // Hold the operand tiles
    mxu_sram_64x64 u_a_even (
        .clk           (core_clk),
        .read_enable   (read_enable),
        .read_address  (read_address_a),
        .read_data     (a_even),
        .write_enable  (write_a_enable),
        .write_address (write_a_address),
        .write_data    (write_a_even),
        .write_mask    ({64{1'b1}})
    );

    mxu_sram_64x64 u_a_odd (
        .clk           (core_clk),
        .read_enable   (read_enable),
        .read_address  (read_address_a),
        .read_data     (a_odd),
        .write_enable  (write_a_enable),
        .write_address (write_a_address),
        .write_data    (write_a_odd),
        .write_mask    ({64{1'b1}})
    );

    mxu_sram_64x64 u_b_even (
        .clk           (core_clk),
        .read_enable   (read_enable),
        .read_address  (read_address_b),
        .read_data     (b_even),
        .write_enable  (write_b_enable),
        .write_address (write_b_address),
        .write_data    (write_b_even),
        .write_mask    ({64{1'b1}})
    );

    mxu_sram_64x64 u_b_odd (
        .clk           (core_clk),
        .read_enable   (read_enable),
        .read_address  (read_address_b),
        .read_data     (b_odd),
        .write_enable  (write_b_enable),
        .write_address (write_b_address),
        .write_data    (write_b_odd),
        .write_mask    ({64{1'b1}})
    );

    // Start MMAs and schedule the bank ports
    mxu_stager_compute #(
        .DOT_DEPTH (DOT_DEPTH)
    ) u_compute (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .mma_valid       (mma_issue),
        .mma_tile        (mma_issue_tile),
        .mma_a_buffer    (mma_issue_a_buffer),
        .mma_b_buffer    (mma_issue_b_buffer),
        .mma_a_signed    (mma_issue_a_signed),
        .mma_b_signed    (mma_issue_b_signed),
        .mma_clear       (mma_issue_clear),
        .mma_chain       (mma_issue_chain),
        .mma_a_loads     (mma_issue_a_loads),
        .mma_b_loads     (mma_issue_b_loads),
        .done_a          (done_a),
        .done_a_buffer   (done_a_buffer),
        .done_b          (done_b),
        .done_b_buffer   (done_b_buffer),
        .read_enable     (read_enable),
        .read_address_a  (read_address_a),
        .read_address_b  (read_address_b),
        .read_active     (read_active),
        .read_a_buffer   (read_a_buffer),
        .read_b_buffer   (read_b_buffer),
        .read_word       (read_word),
        .beat_valid      (beat_valid),
        .beat_first      (beat_first),
        .beat_swap       (beat_swap),
        .beat_phase      (beat_phase),
        .beat_a_signed   (beat_a_signed),
        .beat_b_signed   (beat_b_signed),
        .beat_clear      (beat_clear),
        .beat_chain      (beat_chain),
        .writeback_valid (writeback_valid),
        .writeback_row   (writeback_row),
        .writeback_tile  (writeback_tile),
        .writeback_sent  (writeback_sent),
        .preload_valid   (preload_valid),
        .preload_row     (preload_row),
        .preload_tile    (preload_tile),
        .ev_mma_start    (ev_mma_start),
        .ev_mma_done     (ev_mma_done)
    );

    // Move slices between the banks and the L2
    mxu_stager_slice u_slice (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .scan_mode       (scan_mode),
        .store_valid     (store_valid),
        .store_column    (store_column),
        .store_tile      (store_tile),
        .store_index     (store_index),
        .store_addr      (store_addr),
        .line_load       (line_valid & (line_kind == 2'd2)),
        .line_data       (line_data),
        .line_half       (line_half),
        .line_column     (line_column),
        .line_tile       (line_tile),
        .line_index      (line_index),
        .line_entry      (line_entry),
        .line_release    (release_slice),
        .load_done       (done_slice),
        .load_done_entry (done_slice_entry),
        .preload_next    (preload_valid),
        .writeback_sent  (writeback_sent),
        .read_valid      (slice_read_valid),
        .read_column     (slice_read_column),
        .read_tile       (slice_read_tile),
        .read_index      (slice_read_index),
        .write_valid     (slice_write_valid),
        .write_column    (slice_write_column),
        .write_tile      (slice_write_tile),
        .write_index     (slice_write_index),
        .write_data      (slice_write_data),
        .returned_valid  (&returned_valid),
        .returned_words  (returned_words),
        .l2w_valid       (l2w_valid),
        .l2w_addr        (l2w_addr),
        .l2w_slice       (l2w_slice),
        .l2w_ready       (l2w_ready),
        .ev_st_done      (ev_st_done)
    );

    // Gather the returned words in bank order
    for (genvar q = 0; q < 4; q++) begin : g_returned
        assign returned_words[64*q +: 32]      = returned_data0[q];
        assign returned_words[64*q + 32 +: 32] = returned_data1[q];
    end

    // Drive each quadrant from its own port registers
    mxu_stager_quadrant_port #(
        .DOT_DEPTH (DOT_DEPTH),
        .QUADRANT  (0)
    ) u_port0 (
        .clk                (core_clk),
        .rst_n              (reset_n),
        .scan_mode          (scan_mode),
        .beat_valid         (beat_valid),
        .beat_first         (beat_first),
        .beat_swap          (beat_swap),
        .beat_phase         (beat_phase),
        .beat_a_signed      (beat_a_signed),
        .beat_b_signed      (beat_b_signed),
        .beat_clear         (beat_clear),
        .beat_chain         (beat_chain),
        .a_even             (a_even),
        .a_odd              (a_odd),
        .b_even             (b_even),
        .b_odd              (b_odd),
        .writeback_valid    (writeback_valid),
        .writeback_row      (writeback_row),
        .writeback_tile     (writeback_tile),
        .preload_valid      (preload_valid),
        .preload_row        (preload_row),
        .preload_tile       (preload_tile),
        .slice_read_valid   (slice_read_valid),
        .slice_read_column  (slice_read_column),
        .slice_read_tile    (slice_read_tile),
        .slice_read_index   (slice_read_index),
        .slice_write_valid  (slice_write_valid),
        .slice_write_column (slice_write_column),
        .slice_write_tile   (slice_write_tile),
        .slice_write_index  (slice_write_index),
        .slice_write_data   (slice_write_data[63:0]),
        .returned_valid     (returned_valid[0]),
        .returned_data0     (returned_data0[0]),
        .returned_data1     (returned_data1[0]),
        .bc_valid           (q0_bc_valid),
        .bc_first           (q0_bc_first),
        .bc_swap            (q0_bc_swap),
        .bc_a_signed        (q0_bc_a_signed),
        .bc_b_signed        (q0_bc_b_signed),
        .bc_clear           (q0_bc_clear),
        .bc_chain           (q0_bc_chain),
        .bc_a               (q0_bc_a),
        .bc_b               (q0_bc_b),
        .wb_valid           (q0_wb_valid),
        .wb_row             (q0_wb_row),
        .wb_tile            (q0_wb_tile),
        .pl_valid           (q0_pl_valid),
        .pl_row             (q0_pl_row),
        .pl_tile            (q0_pl_tile),
        .sl_rd_valid        (q0_sl_rd_valid),
        .sl_rd_addr0        (q0_sl_rd_addr0),
        .sl_rd_addr1        (q0_sl_rd_addr1),
        .sl_rd_half         (q0_sl_rd_half),
        .sl_wr_valid        (q0_sl_wr_valid),
        .sl_wr_addr0        (q0_sl_wr_addr0),
        .sl_wr_addr1        (q0_sl_wr_addr1),
        .sl_wr_half         (q0_sl_wr_half),
        .sl_wr_data0        (q0_sl_wr_data0),
        .sl_wr_data1        (q0_sl_wr_data1),
        .sl_rd_valid_out    (q0_sl_rd_valid_out),
        .sl_rd_data0        (q0_sl_rd_data0),
        .sl_rd_data1        (q0_sl_rd_data1)
    );

    mxu_stager_quadrant_port #(
        .DOT_DEPTH (DOT_DEPTH),
        .QUADRANT  (1)
    ) u_port1 (
        .clk                (core_clk),
        .rst_n              (reset_n),
        .scan_mode          (scan_mode),
        .beat_valid         (beat_valid),
        .beat_first         (beat_first),
        .beat_swap          (beat_swap),
        .beat_phase         (beat_phase),
        .beat_a_signed      (beat_a_signed),
        .beat_b_signed      (beat_b_signed),
        .beat_clear         (beat_clear),
        .beat_chain         (beat_chain),
        .a_even             (a_even),
        .a_odd              (a_odd),
        .b_even             (b_even),
        .b_odd              (b_odd),
        .writeback_valid    (writeback_valid),
        .writeback_row      (writeback_row),
        .writeback_tile     (writeback_tile),
        .preload_valid      (preload_valid),
        .preload_row        (preload_row),
        .preload_tile       (preload_tile),
        .slice_read_valid   (slice_read_valid),
        .slice_read_column  (slice_read_column),
        .slice_read_tile    (slice_read_tile),
        .slice_read_index   (slice_read_index),
        .slice_write_valid  (slice_write_valid),
        .slice_write_column (slice_write_column),
        .slice_write_tile   (slice_write_tile),
        .slice_write_index  (slice_write_index),
        .slice_write_data   (slice_write_data[127:64]),
        .returned_valid     (returned_valid[1]),
        .returned_data0     (returned_data0[1]),
        .returned_data1     (returned_data1[1]),
        .bc_valid           (q1_bc_valid),
        .bc_first           (q1_bc_first),
        .bc_swap            (q1_bc_swap),
        .bc_a_signed        (q1_bc_a_signed),
        .bc_b_signed        (q1_bc_b_signed),
        .bc_clear           (q1_bc_clear),
        .bc_chain           (q1_bc_chain),
        .bc_a               (q1_bc_a),
        .bc_b               (q1_bc_b),
        .wb_valid           (q1_wb_valid),
        .wb_row             (q1_wb_row),
        .wb_tile            (q1_wb_tile),
        .pl_valid           (q1_pl_valid),
        .pl_row             (q1_pl_row),
        .pl_tile            (q1_pl_tile),
        .sl_rd_valid        (q1_sl_rd_valid),
        .sl_rd_addr0        (q1_sl_rd_addr0),
        .sl_rd_addr1        (q1_sl_rd_addr1),
        .sl_rd_half         (q1_sl_rd_half),
        .sl_wr_valid        (q1_sl_wr_valid),
        .sl_wr_addr0        (q1_sl_wr_addr0),
        .sl_wr_addr1        (q1_sl_wr_addr1),
        .sl_wr_half         (q1_sl_wr_half),
        .sl_wr_data0        (q1_sl_wr_data0),
        .sl_wr_data1        (q1_sl_wr_data1),
        .sl_rd_valid_out    (q1_sl_rd_valid_out),
        .sl_rd_data0        (q1_sl_rd_data0),
        .sl_rd_data1        (q1_sl_rd_data1)
    );

    mxu_stager_quadrant_port #(
        .DOT_DEPTH (DOT_DEPTH),
        .QUADRANT  (2)
    ) u_port2 (
        .clk                (core_clk),
        .rst_n              (reset_n),
        .scan_mode          (scan_mode),
        .beat_valid         (beat_valid),
        .beat_first         (beat_first),
        .beat_swap          (beat_swap),
        .beat_phase         (beat_phase),
        .beat_a_signed      (beat_a_signed),
        .beat_b_signed      (beat_b_signed),
        .beat_clear         (beat_clear),
        .beat_chain         (beat_chain),
        .a_even             (a_even),
        .a_odd              (a_odd),
        .b_even             (b_even),
        .b_odd              (b_odd),
        .writeback_valid    (writeback_valid),
        .writeback_row      (writeback_row),
        .writeback_tile     (writeback_tile),
        .preload_valid      (preload_valid),
        .preload_row        (preload_row),
        .preload_tile       (preload_tile),
        .slice_read_valid   (slice_read_valid),
        .slice_read_column  (slice_read_column),
        .slice_read_tile    (slice_read_tile),
        .slice_read_index   (slice_read_index),
        .slice_write_valid  (slice_write_valid),
        .slice_write_column (slice_write_column),
        .slice_write_tile   (slice_write_tile),
        .slice_write_index  (slice_write_index),
        .slice_write_data   (slice_write_data[191:128]),
        .returned_valid     (returned_valid[2]),
        .returned_data0     (returned_data0[2]),
        .returned_data1     (returned_data1[2]),
        .bc_valid           (q2_bc_valid),
        .bc_first           (q2_bc_first),
        .bc_swap            (q2_bc_swap),
        .bc_a_signed        (q2_bc_a_signed),
        .bc_b_signed        (q2_bc_b_signed),
        .bc_clear           (q2_bc_clear),
        .bc_chain           (q2_bc_chain),
        .bc_a               (q2_bc_a),
        .bc_b               (q2_bc_b),
        .wb_valid           (q2_wb_valid),
        .wb_row             (q2_wb_row),
        .wb_tile            (q2_wb_tile),
        .pl_valid           (q2_pl_valid),
        .pl_row             (q2_pl_row),
        .pl_tile            (q2_pl_tile),
        .sl_rd_valid        (q2_sl_rd_valid),
        .sl_rd_addr0        (q2_sl_rd_addr0),
        .sl_rd_addr1        (q2_sl_rd_addr1),
        .sl_rd_half         (q2_sl_rd_half),
        .sl_wr_valid        (q2_sl_wr_valid),
        .sl_wr_addr0        (q2_sl_wr_addr0),
        .sl_wr_addr1        (q2_sl_wr_addr1),
        .sl_wr_half         (q2_sl_wr_half),
        .sl_wr_data0        (q2_sl_wr_data0),
        .sl_wr_data1        (q2_sl_wr_data1),
        .sl_rd_valid_out    (q2_sl_rd_valid_out),
        .sl_rd_data0        (q2_sl_rd_data0),
        .sl_rd_data1        (q2_sl_rd_data1)
    );

    mxu_stager_quadrant_port #(
        .DOT_DEPTH (DOT_DEPTH),
        .QUADRANT  (3)
    ) u_port3 (
        .clk                (core_clk),
        .rst_n              (reset_n),
        .scan_mode          (scan_mode),
        .beat_valid         (beat_valid),
        .beat_first         (beat_first),
        .beat_swap          (beat_swap),
        .beat_phase         (beat_phase),
        .beat_a_signed      (beat_a_signed),
        .beat_b_signed      (beat_b_signed),
        .beat_clear         (beat_clear),
        .beat_chain         (beat_chain),
        .a_even             (a_even),
        .a_odd              (a_odd),
        .b_even             (b_even),
        .b_odd              (b_odd),
        .writeback_valid    (writeback_valid),
        .writeback_row      (writeback_row),
        .writeback_tile     (writeback_tile),
        .preload_valid      (preload_valid),
        .preload_row        (preload_row),
        .preload_tile       (preload_tile),
        .slice_read_valid   (slice_read_valid),
        .slice_read_column  (slice_read_column),
        .slice_read_tile    (slice_read_tile),
        .slice_read_index   (slice_read_index),
        .slice_write_valid  (slice_write_valid),
        .slice_write_column (slice_write_column),
        .slice_write_tile   (slice_write_tile),
        .slice_write_index  (slice_write_index),
        .slice_write_data   (slice_write_data[255:192]),
        .returned_valid     (returned_valid[3]),
        .returned_data0     (returned_data0[3]),
        .returned_data1     (returned_data1[3]),
        .bc_valid           (q3_bc_valid),
        .bc_first           (q3_bc_first),
        .bc_swap            (q3_bc_swap),
        .bc_a_signed        (q3_bc_a_signed),
        .bc_b_signed        (q3_bc_b_signed),
        .bc_clear           (q3_bc_clear),
        .bc_chain           (q3_bc_chain),
        .bc_a               (q3_bc_a),
        .bc_b               (q3_bc_b),
        .wb_valid           (q3_wb_valid),
        .wb_row             (q3_wb_row),
        .wb_tile            (q3_wb_tile),
        .pl_valid           (q3_pl_valid),
        .pl_row             (q3_pl_row),
        .pl_tile            (q3_pl_tile),
        .sl_rd_valid        (q3_sl_rd_valid),
        .sl_rd_addr0        (q3_sl_rd_addr0),
        .sl_rd_addr1        (q3_sl_rd_addr1),
        .sl_rd_half         (q3_sl_rd_half),
        .sl_wr_valid        (q3_sl_wr_valid),
        .sl_wr_addr0        (q3_sl_wr_addr0),
        .sl_wr_addr1        (q3_sl_wr_addr1),
        .sl_wr_half         (q3_sl_wr_half),
        .sl_wr_data0        (q3_sl_wr_data0),
        .sl_wr_data1        (q3_sl_wr_data1),
        .sl_rd_valid_out    (q3_sl_rd_valid_out),
        .sl_rd_data0        (q3_sl_rd_data0),
        .sl_rd_data1        (q3_sl_rd_data1)
    );

endmodule
