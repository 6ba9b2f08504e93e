// Unit top level
module mxu #(
    parameter int DOT_DEPTH = 1
) (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic         cmd_valid,
    input  logic [63:0]  cmd_data,
    output logic         cmd_ready,
    output logic [31:0]  tok_release,

    output logic         l2r_req_valid,
    output logic [47:0]  l2r_req_addr,
    output logic [63:0]  l2r_req_mask,
    input  logic         l2r_req_ready,
    input  logic         l2r_rsp_valid,
    input  logic [511:0] l2r_rsp_data,
    output logic         l2r_rsp_ready,

    output logic         l2w_valid,
    output logic [47:0]  l2w_addr,
    output logic [511:0] l2w_data,
    output logic [63:0]  l2w_mask,
    input  logic         l2w_ready,

    input  logic         ring_in,
    input  logic         ring_shift,
    input  logic         ring_capture,
    input  logic         ring_update,
    output logic         ring_out,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Size the top's own wiring
    // The partitions are hardened blocks and take no override, so their DOT_DEPTH default must equal this one.
    localparam int LANE_WIDTH = 8 * DOT_DEPTH;

    // Resets
    logic core_rst_n;
    logic ring_side_rst_n;
    logic core_ring_rst_n;
    logic partition_rst_n;

    // Configuration and status
    logic [4:0] rd_limit;
    logic       cg_override;
    logic       config_valid;
    logic       command_error;
    logic       busy;
    logic       station_ring_out;

    // Sequencer to stager
    logic        sequencer_cmd_ready;
    logic [31:0] sequencer_tok_release;
    logic        ld_valid;
    logic        ld_slice;
    logic        ld_operand;
    logic        ld_buffer;
    logic [11:0] ld_stride;
    logic [47:0] ld_addr;
    logic        ld_column;
    logic [3:0]  ld_tile;
    logic [2:0]  ld_index;
    logic        mma_valid;
    logic [3:0]  mma_tile;
    logic        mma_a_buffer;
    logic        mma_b_buffer;
    logic        mma_a_signed;
    logic        mma_b_signed;
    logic        mma_clear;
    logic        mma_chain;
    logic [4:0]  mma_a_loads;
    logic [4:0]  mma_b_loads;
    logic        st_valid;
    logic        st_column;
    logic [3:0]  st_tile;
    logic [2:0]  st_index;
    logic [47:0] st_addr;
    logic        ev_ld_reqd;
    logic        ev_ld_done;
    logic        ev_mma_start;
    logic        ev_mma_done;
    logic        ev_st_done;

    // Stager L2 ports before the pin gates
    logic         stager_l2r_req_valid;
    logic         stager_l2r_rsp_ready;
    logic         stager_l2w_valid;
    logic [255:0] l2w_slice;

    // Scan chains from the top through the stager and quadrants 0 to 3
    logic [5:0][7:0] scan_link;

    // Quadrant ports of the stager
    logic [3:0]                      quadrant_bc_valid;
    logic [3:0]                      quadrant_bc_first;
    logic [3:0]                      quadrant_bc_swap;
    logic [3:0]                      quadrant_bc_a_signed;
    logic [3:0]                      quadrant_bc_b_signed;
    logic [3:0]                      quadrant_bc_clear;
    logic [3:0]                      quadrant_bc_chain;
    logic [3:0][64*DOT_DEPTH-1:0]    quadrant_bc_a;
    logic [3:0][64*DOT_DEPTH-1:0]    quadrant_bc_b;
    logic [3:0]                      quadrant_wb_valid;
    logic [3:0][2:0]                 quadrant_wb_row;
    logic [3:0][3:0]                 quadrant_wb_tile;
    logic [3:0]                      quadrant_pl_valid;
    logic [3:0][2:0]                 quadrant_pl_row;
    logic [3:0][3:0]                 quadrant_pl_tile;
    logic [3:0]                      quadrant_sl_rd_valid;
    logic [3:0][5:0]                 quadrant_sl_rd_addr0;
    logic [3:0][5:0]                 quadrant_sl_rd_addr1;
    logic [3:0]                      quadrant_sl_rd_half;
    logic [3:0]                      quadrant_sl_wr_valid;
    logic [3:0][5:0]                 quadrant_sl_wr_addr0;
    logic [3:0][5:0]                 quadrant_sl_wr_addr1;
    logic [3:0]                      quadrant_sl_wr_half;
    logic [3:0][31:0]                quadrant_sl_wr_data0;
    logic [3:0][31:0]                quadrant_sl_wr_data1;
    logic [3:0]                      quadrant_sl_rd_valid_out;
    logic [3:0][31:0]                quadrant_sl_rd_data0;
    logic [3:0][31:0]                quadrant_sl_rd_data1;
    logic [3:0][64*DOT_DEPTH-1:0]    quadrant_bc_b_rotated;

    // Synchronize the resets
    mxu_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .arst_n    (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    mxu_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .arst_n    (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_side_rst_n)
    );

    // Release the ring reset in the core domain after the ring side has left it
    mxu_reset_sync u_ring_core_reset_sync (
        .clk       (core_clk),
        .arst_n    (ring_side_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_ring_rst_n)
    );

    // Register the partitions' reset
    // It is asserted with core_rst_n, before any edge, so that the partitions take their reset
    // at the same edge as the sequencer however short rst_n is, and released one edge after it.
    (* keep *) always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            partition_rst_n <= 1'b0;
        end else begin
            partition_rst_n <= 1'b1;
        end
    end

    // Copies of the partitions' reset register for the pin gates
    // Each clears and releases with partition_rst_n. One serves the command and token pins on
    // the west edge, one the L2 read port's and one the L2 write port's, so that each can stand
    // beside its own pins; the keep attribute stops synthesis from merging the equal registers.
    logic [2:0] gate_rst_n;
    for (genvar copy = 0; copy < 3; copy++) begin : gen_gate_reset
        (* keep *) always_ff @(posedge core_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                gate_rst_n[copy] <= 1'b0;
            end else begin
                gate_rst_n[copy] <= 1'b1;
            end
        end
    end

    // Sequence the commands
    mxu_sequencer u_sequencer (
        .core_clk        (core_clk),
        .rst_n           (core_rst_n),
        .partition_rst_n (partition_rst_n),
        .config_valid    (config_valid),
        .cmd_valid       (cmd_valid),
        .cmd_data        (cmd_data),
        .cmd_ready       (sequencer_cmd_ready),
        .tok_release     (sequencer_tok_release),
        .ld_valid        (ld_valid),
        .ld_slice        (ld_slice),
        .ld_operand      (ld_operand),
        .ld_buffer       (ld_buffer),
        .ld_stride       (ld_stride),
        .ld_addr         (ld_addr),
        .ld_column       (ld_column),
        .ld_tile         (ld_tile),
        .ld_index        (ld_index),
        .mma_valid       (mma_valid),
        .mma_tile        (mma_tile),
        .mma_a_buffer    (mma_a_buffer),
        .mma_b_buffer    (mma_b_buffer),
        .mma_a_signed    (mma_a_signed),
        .mma_b_signed    (mma_b_signed),
        .mma_clear       (mma_clear),
        .mma_chain       (mma_chain),
        .mma_a_loads     (mma_a_loads),
        .mma_b_loads     (mma_b_loads),
        .st_valid        (st_valid),
        .st_column       (st_column),
        .st_tile         (st_tile),
        .st_index        (st_index),
        .st_addr         (st_addr),
        .ev_ld_reqd      (ev_ld_reqd),
        .ev_ld_done      (ev_ld_done),
        .ev_mma_start    (ev_mma_start),
        .ev_mma_done     (ev_mma_done),
        .ev_st_done      (ev_st_done),
        .command_error   (command_error),
        .busy            (busy)
    );

    // Hold the configuration ring station
    mxu_ring_station u_ring_station (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_side_rst_n),
        .ring_in         (ring_in),
        .ring_shift      (ring_shift),
        .ring_capture    (ring_capture),
        .ring_update     (ring_update),
        .ring_out        (station_ring_out),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .core_ring_rst_n (core_ring_rst_n),
        .rd_limit        (rd_limit),
        .cg_override     (cg_override),
        .config_valid    (config_valid),
        .count_error     (command_error),
        .count_mma       (ev_mma_done),
        .count_busy      (busy)
    );

    // Stage operands and slices
    mxu_stager u_stager (
        .core_clk            (core_clk),
        .rst_n               (partition_rst_n),
        .scan_en             (scan_en),
        .scan_mode           (scan_mode),
        .scan_in             (scan_link[0]),
        .scan_out            (scan_link[1]),
        .cfg_rd_limit        (rd_limit),
        .ld_valid            (ld_valid),
        .ld_slice            (ld_slice),
        .ld_operand          (ld_operand),
        .ld_buffer           (ld_buffer),
        .ld_stride           (ld_stride),
        .ld_addr             (ld_addr),
        .ld_column           (ld_column),
        .ld_tile             (ld_tile),
        .ld_index            (ld_index),
        .mma_valid           (mma_valid),
        .mma_tile            (mma_tile),
        .mma_a_buffer        (mma_a_buffer),
        .mma_b_buffer        (mma_b_buffer),
        .mma_a_signed        (mma_a_signed),
        .mma_b_signed        (mma_b_signed),
        .mma_clear           (mma_clear),
        .mma_chain           (mma_chain),
        .mma_a_loads         (mma_a_loads),
        .mma_b_loads         (mma_b_loads),
        .st_valid            (st_valid),
        .st_column           (st_column),
        .st_tile             (st_tile),
        .st_index            (st_index),
        .st_addr             (st_addr),
        .ev_ld_reqd          (ev_ld_reqd),
        .ev_ld_done          (ev_ld_done),
        .ev_mma_start        (ev_mma_start),
        .ev_mma_done         (ev_mma_done),
        .ev_st_done          (ev_st_done),
        .l2r_req_valid       (stager_l2r_req_valid),
        .l2r_req_addr        (l2r_req_addr),
        .l2r_req_mask        (l2r_req_mask),
        .l2r_req_ready       (l2r_req_ready),
        .l2r_rsp_valid       (l2r_rsp_valid),
        .l2r_rsp_data        (l2r_rsp_data),
        .l2r_rsp_ready       (stager_l2r_rsp_ready),
        .l2w_valid           (stager_l2w_valid),
        .l2w_addr            (l2w_addr),
        .l2w_slice           (l2w_slice),
        .l2w_ready           (l2w_ready),
        .q0_bc_valid         (quadrant_bc_valid[0]),
        .q0_bc_first         (quadrant_bc_first[0]),
        .q0_bc_swap          (quadrant_bc_swap[0]),
        .q0_bc_a_signed      (quadrant_bc_a_signed[0]),
        .q0_bc_b_signed      (quadrant_bc_b_signed[0]),
        .q0_bc_clear         (quadrant_bc_clear[0]),
        .q0_bc_chain         (quadrant_bc_chain[0]),
        .q0_bc_a             (quadrant_bc_a[0]),
        .q0_bc_b             (quadrant_bc_b[0]),
        .q0_wb_valid         (quadrant_wb_valid[0]),
        .q0_wb_row           (quadrant_wb_row[0]),
        .q0_wb_tile          (quadrant_wb_tile[0]),
        .q0_pl_valid         (quadrant_pl_valid[0]),
        .q0_pl_row           (quadrant_pl_row[0]),
        .q0_pl_tile          (quadrant_pl_tile[0]),
        .q0_sl_rd_valid      (quadrant_sl_rd_valid[0]),
        .q0_sl_rd_addr0      (quadrant_sl_rd_addr0[0]),
        .q0_sl_rd_addr1      (quadrant_sl_rd_addr1[0]),
        .q0_sl_rd_half       (quadrant_sl_rd_half[0]),
        .q0_sl_wr_valid      (quadrant_sl_wr_valid[0]),
        .q0_sl_wr_addr0      (quadrant_sl_wr_addr0[0]),
        .q0_sl_wr_addr1      (quadrant_sl_wr_addr1[0]),
        .q0_sl_wr_half       (quadrant_sl_wr_half[0]),
        .q0_sl_wr_data0      (quadrant_sl_wr_data0[0]),
        .q0_sl_wr_data1      (quadrant_sl_wr_data1[0]),
        .q0_sl_rd_valid_out  (quadrant_sl_rd_valid_out[0]),
        .q0_sl_rd_data0      (quadrant_sl_rd_data0[0]),
        .q0_sl_rd_data1      (quadrant_sl_rd_data1[0]),
        .q1_bc_valid         (quadrant_bc_valid[1]),
        .q1_bc_first         (quadrant_bc_first[1]),
        .q1_bc_swap          (quadrant_bc_swap[1]),
        .q1_bc_a_signed      (quadrant_bc_a_signed[1]),
        .q1_bc_b_signed      (quadrant_bc_b_signed[1]),
        .q1_bc_clear         (quadrant_bc_clear[1]),
        .q1_bc_chain         (quadrant_bc_chain[1]),
        .q1_bc_a             (quadrant_bc_a[1]),
        .q1_bc_b             (quadrant_bc_b[1]),
        .q1_wb_valid         (quadrant_wb_valid[1]),
        .q1_wb_row           (quadrant_wb_row[1]),
        .q1_wb_tile          (quadrant_wb_tile[1]),
        .q1_pl_valid         (quadrant_pl_valid[1]),
        .q1_pl_row           (quadrant_pl_row[1]),
        .q1_pl_tile          (quadrant_pl_tile[1]),
        .q1_sl_rd_valid      (quadrant_sl_rd_valid[1]),
        .q1_sl_rd_addr0      (quadrant_sl_rd_addr0[1]),
        .q1_sl_rd_addr1      (quadrant_sl_rd_addr1[1]),
        .q1_sl_rd_half       (quadrant_sl_rd_half[1]),
        .q1_sl_wr_valid      (quadrant_sl_wr_valid[1]),
        .q1_sl_wr_addr0      (quadrant_sl_wr_addr0[1]),
        .q1_sl_wr_addr1      (quadrant_sl_wr_addr1[1]),
        .q1_sl_wr_half       (quadrant_sl_wr_half[1]),
        .q1_sl_wr_data0      (quadrant_sl_wr_data0[1]),
        .q1_sl_wr_data1      (quadrant_sl_wr_data1[1]),
        .q1_sl_rd_valid_out  (quadrant_sl_rd_valid_out[1]),
        .q1_sl_rd_data0      (quadrant_sl_rd_data0[1]),
        .q1_sl_rd_data1      (quadrant_sl_rd_data1[1]),
        .q2_bc_valid         (quadrant_bc_valid[2]),
        .q2_bc_first         (quadrant_bc_first[2]),
        .q2_bc_swap          (quadrant_bc_swap[2]),
        .q2_bc_a_signed      (quadrant_bc_a_signed[2]),
        .q2_bc_b_signed      (quadrant_bc_b_signed[2]),
        .q2_bc_clear         (quadrant_bc_clear[2]),
        .q2_bc_chain         (quadrant_bc_chain[2]),
        .q2_bc_a             (quadrant_bc_a[2]),
        .q2_bc_b             (quadrant_bc_b[2]),
        .q2_wb_valid         (quadrant_wb_valid[2]),
        .q2_wb_row           (quadrant_wb_row[2]),
        .q2_wb_tile          (quadrant_wb_tile[2]),
        .q2_pl_valid         (quadrant_pl_valid[2]),
        .q2_pl_row           (quadrant_pl_row[2]),
        .q2_pl_tile          (quadrant_pl_tile[2]),
        .q2_sl_rd_valid      (quadrant_sl_rd_valid[2]),
        .q2_sl_rd_addr0      (quadrant_sl_rd_addr0[2]),
        .q2_sl_rd_addr1      (quadrant_sl_rd_addr1[2]),
        .q2_sl_rd_half       (quadrant_sl_rd_half[2]),
        .q2_sl_wr_valid      (quadrant_sl_wr_valid[2]),
        .q2_sl_wr_addr0      (quadrant_sl_wr_addr0[2]),
        .q2_sl_wr_addr1      (quadrant_sl_wr_addr1[2]),
        .q2_sl_wr_half       (quadrant_sl_wr_half[2]),
        .q2_sl_wr_data0      (quadrant_sl_wr_data0[2]),
        .q2_sl_wr_data1      (quadrant_sl_wr_data1[2]),
        .q2_sl_rd_valid_out  (quadrant_sl_rd_valid_out[2]),
        .q2_sl_rd_data0      (quadrant_sl_rd_data0[2]),
        .q2_sl_rd_data1      (quadrant_sl_rd_data1[2]),
        .q3_bc_valid         (quadrant_bc_valid[3]),
        .q3_bc_first         (quadrant_bc_first[3]),
        .q3_bc_swap          (quadrant_bc_swap[3]),
        .q3_bc_a_signed      (quadrant_bc_a_signed[3]),
        .q3_bc_b_signed      (quadrant_bc_b_signed[3]),
        .q3_bc_clear         (quadrant_bc_clear[3]),
        .q3_bc_chain         (quadrant_bc_chain[3]),
        .q3_bc_a             (quadrant_bc_a[3]),
        .q3_bc_b             (quadrant_bc_b[3]),
        .q3_wb_valid         (quadrant_wb_valid[3]),
        .q3_wb_row           (quadrant_wb_row[3]),
        .q3_wb_tile          (quadrant_wb_tile[3]),
        .q3_pl_valid         (quadrant_pl_valid[3]),
        .q3_pl_row           (quadrant_pl_row[3]),
        .q3_pl_tile          (quadrant_pl_tile[3]),
        .q3_sl_rd_valid      (quadrant_sl_rd_valid[3]),
        .q3_sl_rd_addr0      (quadrant_sl_rd_addr0[3]),
        .q3_sl_rd_addr1      (quadrant_sl_rd_addr1[3]),
        .q3_sl_rd_half       (quadrant_sl_rd_half[3]),
        .q3_sl_wr_valid      (quadrant_sl_wr_valid[3]),
        .q3_sl_wr_addr0      (quadrant_sl_wr_addr0[3]),
        .q3_sl_wr_addr1      (quadrant_sl_wr_addr1[3]),
        .q3_sl_wr_half       (quadrant_sl_wr_half[3]),
        .q3_sl_wr_data0      (quadrant_sl_wr_data0[3]),
        .q3_sl_wr_data1      (quadrant_sl_wr_data1[3]),
        .q3_sl_rd_valid_out  (quadrant_sl_rd_valid_out[3]),
        .q3_sl_rd_data0      (quadrant_sl_rd_data0[3]),
        .q3_sl_rd_data1      (quadrant_sl_rd_data1[3])
    );

    // Rotate the B lanes of quadrant q by 2q
    for (genvar q = 0; q < 4; q++) begin : g_rotate
        for (genvar l = 0; l < 8; l++) begin : g_lane
            assign quadrant_bc_b_rotated[q][l*LANE_WIDTH +: LANE_WIDTH] =
                quadrant_bc_b[q][((l + 2*q) % 8)*LANE_WIDTH +: LANE_WIDTH];
        end
    end

    // Accumulate in four quadrants
    mxu_quadrant u_quadrant0 (
        .core_clk        (core_clk),
        .rst_n           (partition_rst_n),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_link[1]),
        .scan_out        (scan_link[2]),
        .cg_override     (cg_override),
        .bc_valid        (quadrant_bc_valid[0]),
        .bc_first        (quadrant_bc_first[0]),
        .bc_swap         (quadrant_bc_swap[0]),
        .bc_a_signed     (quadrant_bc_a_signed[0]),
        .bc_b_signed     (quadrant_bc_b_signed[0]),
        .bc_clear        (quadrant_bc_clear[0]),
        .bc_chain        (quadrant_bc_chain[0]),
        .bc_a            (quadrant_bc_a[0]),
        .bc_b            (quadrant_bc_b_rotated[0]),
        .wb_valid        (quadrant_wb_valid[0]),
        .wb_row          (quadrant_wb_row[0]),
        .wb_tile         (quadrant_wb_tile[0]),
        .pl_valid        (quadrant_pl_valid[0]),
        .pl_row          (quadrant_pl_row[0]),
        .pl_tile         (quadrant_pl_tile[0]),
        .sl_rd_valid     (quadrant_sl_rd_valid[0]),
        .sl_rd_addr0     (quadrant_sl_rd_addr0[0]),
        .sl_rd_addr1     (quadrant_sl_rd_addr1[0]),
        .sl_rd_half      (quadrant_sl_rd_half[0]),
        .sl_wr_valid     (quadrant_sl_wr_valid[0]),
        .sl_wr_addr0     (quadrant_sl_wr_addr0[0]),
        .sl_wr_addr1     (quadrant_sl_wr_addr1[0]),
        .sl_wr_half      (quadrant_sl_wr_half[0]),
        .sl_wr_data0     (quadrant_sl_wr_data0[0]),
        .sl_wr_data1     (quadrant_sl_wr_data1[0]),
        .sl_rd_valid_out (quadrant_sl_rd_valid_out[0]),
        .sl_rd_data0     (quadrant_sl_rd_data0[0]),
        .sl_rd_data1     (quadrant_sl_rd_data1[0])
    );

    mxu_quadrant u_quadrant1 (
        .core_clk        (core_clk),
        .rst_n           (partition_rst_n),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_link[2]),
        .scan_out        (scan_link[3]),
        .cg_override     (cg_override),
        .bc_valid        (quadrant_bc_valid[1]),
        .bc_first        (quadrant_bc_first[1]),
        .bc_swap         (quadrant_bc_swap[1]),
        .bc_a_signed     (quadrant_bc_a_signed[1]),
        .bc_b_signed     (quadrant_bc_b_signed[1]),
        .bc_clear        (quadrant_bc_clear[1]),
        .bc_chain        (quadrant_bc_chain[1]),
        .bc_a            (quadrant_bc_a[1]),
        .bc_b            (quadrant_bc_b_rotated[1]),
        .wb_valid        (quadrant_wb_valid[1]),
        .wb_row          (quadrant_wb_row[1]),
        .wb_tile         (quadrant_wb_tile[1]),
        .pl_valid        (quadrant_pl_valid[1]),
        .pl_row          (quadrant_pl_row[1]),
        .pl_tile         (quadrant_pl_tile[1]),
        .sl_rd_valid     (quadrant_sl_rd_valid[1]),
        .sl_rd_addr0     (quadrant_sl_rd_addr0[1]),
        .sl_rd_addr1     (quadrant_sl_rd_addr1[1]),
        .sl_rd_half      (quadrant_sl_rd_half[1]),
        .sl_wr_valid     (quadrant_sl_wr_valid[1]),
        .sl_wr_addr0     (quadrant_sl_wr_addr0[1]),
        .sl_wr_addr1     (quadrant_sl_wr_addr1[1]),
        .sl_wr_half      (quadrant_sl_wr_half[1]),
        .sl_wr_data0     (quadrant_sl_wr_data0[1]),
        .sl_wr_data1     (quadrant_sl_wr_data1[1]),
        .sl_rd_valid_out (quadrant_sl_rd_valid_out[1]),
        .sl_rd_data0     (quadrant_sl_rd_data0[1]),
        .sl_rd_data1     (quadrant_sl_rd_data1[1])
    );

    mxu_quadrant u_quadrant2 (
        .core_clk        (core_clk),
        .rst_n           (partition_rst_n),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_link[3]),
        .scan_out        (scan_link[4]),
        .cg_override     (cg_override),
        .bc_valid        (quadrant_bc_valid[2]),
        .bc_first        (quadrant_bc_first[2]),
        .bc_swap         (quadrant_bc_swap[2]),
        .bc_a_signed     (quadrant_bc_a_signed[2]),
        .bc_b_signed     (quadrant_bc_b_signed[2]),
        .bc_clear        (quadrant_bc_clear[2]),
        .bc_chain        (quadrant_bc_chain[2]),
        .bc_a            (quadrant_bc_a[2]),
        .bc_b            (quadrant_bc_b_rotated[2]),
        .wb_valid        (quadrant_wb_valid[2]),
        .wb_row          (quadrant_wb_row[2]),
        .wb_tile         (quadrant_wb_tile[2]),
        .pl_valid        (quadrant_pl_valid[2]),
        .pl_row          (quadrant_pl_row[2]),
        .pl_tile         (quadrant_pl_tile[2]),
        .sl_rd_valid     (quadrant_sl_rd_valid[2]),
        .sl_rd_addr0     (quadrant_sl_rd_addr0[2]),
        .sl_rd_addr1     (quadrant_sl_rd_addr1[2]),
        .sl_rd_half      (quadrant_sl_rd_half[2]),
        .sl_wr_valid     (quadrant_sl_wr_valid[2]),
        .sl_wr_addr0     (quadrant_sl_wr_addr0[2]),
        .sl_wr_addr1     (quadrant_sl_wr_addr1[2]),
        .sl_wr_half      (quadrant_sl_wr_half[2]),
        .sl_wr_data0     (quadrant_sl_wr_data0[2]),
        .sl_wr_data1     (quadrant_sl_wr_data1[2]),
        .sl_rd_valid_out (quadrant_sl_rd_valid_out[2]),
        .sl_rd_data0     (quadrant_sl_rd_data0[2]),
        .sl_rd_data1     (quadrant_sl_rd_data1[2])
    );

    mxu_quadrant u_quadrant3 (
        .core_clk        (core_clk),
        .rst_n           (partition_rst_n),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_link[4]),
        .scan_out        (scan_link[5]),
        .cg_override     (cg_override),
        .bc_valid        (quadrant_bc_valid[3]),
        .bc_first        (quadrant_bc_first[3]),
        .bc_swap         (quadrant_bc_swap[3]),
        .bc_a_signed     (quadrant_bc_a_signed[3]),
        .bc_b_signed     (quadrant_bc_b_signed[3]),
        .bc_clear        (quadrant_bc_clear[3]),
        .bc_chain        (quadrant_bc_chain[3]),
        .bc_a            (quadrant_bc_a[3]),
        .bc_b            (quadrant_bc_b_rotated[3]),
        .wb_valid        (quadrant_wb_valid[3]),
        .wb_row          (quadrant_wb_row[3]),
        .wb_tile         (quadrant_wb_tile[3]),
        .pl_valid        (quadrant_pl_valid[3]),
        .pl_row          (quadrant_pl_row[3]),
        .pl_tile         (quadrant_pl_tile[3]),
        .sl_rd_valid     (quadrant_sl_rd_valid[3]),
        .sl_rd_addr0     (quadrant_sl_rd_addr0[3]),
        .sl_rd_addr1     (quadrant_sl_rd_addr1[3]),
        .sl_rd_half      (quadrant_sl_rd_half[3]),
        .sl_wr_valid     (quadrant_sl_wr_valid[3]),
        .sl_wr_addr0     (quadrant_sl_wr_addr0[3]),
        .sl_wr_addr1     (quadrant_sl_wr_addr1[3]),
        .sl_wr_half      (quadrant_sl_wr_half[3]),
        .sl_wr_data0     (quadrant_sl_wr_data0[3]),
        .sl_wr_data1     (quadrant_sl_wr_data1[3]),
        .sl_rd_valid_out (quadrant_sl_rd_valid_out[3]),
        .sl_rd_data0     (quadrant_sl_rd_data0[3]),
        .sl_rd_data1     (quadrant_sl_rd_data1[3])
    );

    // Pass the top's scan segment straight to the stager
    assign scan_link[0] = scan_in;
    assign scan_out     = scan_link[5];

    // Gate the handshake outputs until the partitions are reset
    // The raw reset closes the ports at once. The partitions' reset falls with it, through the
    // synchronizer and the copies of the partition reset register, and keeps them closed until
    // it is released, one edge after the sequencer's: by then every partition register holds its
    // reset value.
    logic [2:0] ports_open;
    assign ports_open    = {3{rst_n}} & gate_rst_n;
    assign cmd_ready     = sequencer_cmd_ready & ports_open[0];
    assign tok_release   = sequencer_tok_release & {32{ports_open[0]}};
    assign l2r_req_valid = stager_l2r_req_valid & ports_open[1];
    assign l2r_rsp_ready = stager_l2r_rsp_ready & ports_open[1];
    assign l2w_valid     = stager_l2w_valid & ports_open[2];
    assign ring_out      = station_ring_out & ring_rst_n;

    // Drive the slice on both halves and enable the half that address bit 5 selects
    assign l2w_data = {l2w_slice, l2w_slice};
    assign l2w_mask = {{32{l2w_addr[5]}}, {32{~l2w_addr[5]}}};

endmodule
