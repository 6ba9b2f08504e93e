// Accumulator quadrant
module mxu_quadrant #(
    parameter int DOT_DEPTH = 1
) (
    input  logic                    core_clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    scan_mode,
    input  logic [7:0]              scan_in,
    output logic [7:0]              scan_out,
    input  logic                    cg_override,

    input  logic                    bc_valid,
    input  logic                    bc_first,
    input  logic                    bc_swap,
    input  logic                    bc_a_signed,
    input  logic                    bc_b_signed,
    input  logic                    bc_clear,
    input  logic                    bc_chain,
    input  logic [64*DOT_DEPTH-1:0] bc_a,
    input  logic [64*DOT_DEPTH-1:0] bc_b,

    input  logic                    wb_valid,
    input  logic [2:0]              wb_row,
    input  logic [3:0]              wb_tile,

    input  logic                    pl_valid,
    input  logic [2:0]              pl_row,
    input  logic [3:0]              pl_tile,

    input  logic                    sl_rd_valid,
    input  logic [5:0]              sl_rd_addr0,
    input  logic [5:0]              sl_rd_addr1,
    input  logic                    sl_rd_half,

    input  logic                    sl_wr_valid,
    input  logic [5:0]              sl_wr_addr0,
    input  logic [5:0]              sl_wr_addr1,
    input  logic                    sl_wr_half,
    input  logic [31:0]             sl_wr_data0,
    input  logic [31:0]             sl_wr_data1,

    output logic                    sl_rd_valid_out,
    output logic [31:0]             sl_rd_data0,
    output logic [31:0]             sl_rd_data1
);

    localparam int LANE_WIDTH = 8 * DOT_DEPTH;

    logic                    rst_n_q;
    logic                    cg_override_q;
    logic                    test_enable;

    logic                    bc_valid_q;
    logic                    bc_first_q;
    logic                    bc_swap_q;
    logic                    bc_a_signed_q;
    logic                    bc_b_signed_q;
    logic                    bc_clear_q;
    logic                    bc_chain_q;
    logic [64*DOT_DEPTH-1:0] bc_a_q;
    logic [64*DOT_DEPTH-1:0] bc_b_q;

    logic                    wb_valid_q;
    logic [2:0]              wb_row_q;
    logic [3:0]              wb_tile_q;
    logic                    pl_valid_q;
    logic [2:0]              pl_row_q;
    logic [3:0]              pl_tile_q;
    logic                    sl_rd_valid_q;
    logic [1:0][5:0]         sl_rd_addr_q;
    logic                    sl_rd_half_q;
    logic                    sl_wr_valid_q;
    logic [1:0][5:0]         sl_wr_addr_q;
    logic                    sl_wr_half_q;
    logic [1:0][31:0]        sl_wr_data_q;

    logic                    beat1_valid;
    logic                    beat1_swap;
    logic                    beat1_first;
    logic                    beat1_clear;
    logic                    beat1_chain;
    logic                    beat2_valid;
    logic                    beat2_swap;
    logic                    beat2_first;
    logic                    beat2_clear;
    logic                    beat2_chain;
    logic                    beat3_swap;
    logic                    beat3_start;
    logic                    swapped;
    logic                    swapped_next;

    logic                    pipeline_enable;
    logic                    beat2_start;
    logic                    start_from_acc;
    logic                    start_from_shadow;
    logic                    init_from_acc;
    logic                    init_from_shadow;
    logic                    shadow_from_acc;

    logic                    writeback1_valid;
    logic [5:0]              writeback1_address;
    logic                    writeback1_high;
    logic [1:0][31:0]        writeback_data;

    logic                    preload1_valid;
    logic [2:0]              preload1_row;
    logic                    preload1_high;
    logic                    preload2_valid;
    logic [2:0]              preload2_row;
    logic                    preload2_to_acc;
    logic [1:0][31:0]        preload_data;

    logic                    slice_read1_valid;
    logic                    slice_read1_high;

    logic [1:0]              bank_read_enable;
    logic [1:0][5:0]         bank_read_address;
    logic [1:0][63:0]        bank_read_data;
    logic [1:0]              bank_write_enable;
    logic [1:0][5:0]         bank_write_address;
    logic [1:0][63:0]        bank_write_data;
    logic [1:0][63:0]        bank_write_mask;

    logic [31:0]             shadow [8][2];

    // Leave the scan chains to scan insertion
    assign scan_out = '0;

    // Register the reset and the override
    // The reset register is asserted with rst_n, before any edge, and released at the first edge
    // after it; in test mode it only samples rst_n.
    logic rst_clear_n;
    assign rst_clear_n = rst_n | scan_mode;

    always_ff @(posedge core_clk or negedge rst_clear_n) begin
        if (!rst_clear_n) begin
            rst_n_q <= 1'b0;
        end else begin
            rst_n_q <= rst_n;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n_q) begin
            cg_override_q <= 1'b0;
        end else begin
            cg_override_q <= cg_override;
        end
    end

    // Open every clock gate in reset, in test mode or on override
    assign test_enable = !rst_n_q | scan_mode | cg_override_q;

    // Register the operation valids
    always_ff @(posedge core_clk) begin
        if (!rst_n_q) begin
            bc_valid_q    <= 1'b0;
            bc_swap_q     <= 1'b0;
            wb_valid_q    <= 1'b0;
            pl_valid_q    <= 1'b0;
            sl_rd_valid_q <= 1'b0;
            sl_wr_valid_q <= 1'b0;
        end else begin
            bc_valid_q    <= bc_valid;
            bc_swap_q     <= bc_swap;
            wb_valid_q    <= wb_valid;
            pl_valid_q    <= pl_valid;
            sl_rd_valid_q <= sl_rd_valid;
            sl_wr_valid_q <= sl_wr_valid;
        end
    end

    // Register the operation fields
    always_ff @(posedge core_clk) begin
        bc_first_q      <= bc_first;
        bc_a_signed_q   <= bc_a_signed;
        bc_b_signed_q   <= bc_b_signed;
        bc_clear_q      <= bc_clear;
        bc_chain_q      <= bc_chain;
        bc_a_q          <= bc_a;
        bc_b_q          <= bc_b;
        wb_row_q        <= wb_row;
        wb_tile_q       <= wb_tile;
        pl_row_q        <= pl_row;
        pl_tile_q       <= pl_tile;
        sl_rd_addr_q[0] <= sl_rd_addr0;
        sl_rd_addr_q[1] <= sl_rd_addr1;
        sl_rd_half_q    <= sl_rd_half;
        sl_wr_addr_q[0] <= sl_wr_addr0;
        sl_wr_addr_q[1] <= sl_wr_addr1;
        sl_wr_half_q    <= sl_wr_half;
        sl_wr_data_q[0] <= sl_wr_data0;
        sl_wr_data_q[1] <= sl_wr_data1;
    end

    // Carry the beat controls beside the PE pipeline
    always_ff @(posedge core_clk) begin
        if (!rst_n_q) begin
            beat1_valid <= 1'b0;
            beat1_swap  <= 1'b0;
            beat2_valid <= 1'b0;
            beat2_swap  <= 1'b0;
            beat3_swap  <= 1'b0;
            beat3_start <= 1'b0;
        end else begin
            beat1_valid <= bc_valid_q;
            beat1_swap  <= bc_swap_q;
            beat2_valid <= beat1_valid;
            beat2_swap  <= beat1_swap;
            beat3_swap  <= beat2_swap;
            beat3_start <= beat2_start;
        end
    end

    always_ff @(posedge core_clk) begin
        beat1_first <= bc_first_q;
        beat1_clear <= bc_clear_q;
        beat1_chain <= bc_chain_q;
        beat2_first <= beat1_first;
        beat2_clear <= beat1_clear;
        beat2_chain <= beat1_chain;
    end

    // Track whether the accumulators hold an unfinished result
    assign swapped_next = beat3_swap | (swapped & !beat3_start);

    always_ff @(posedge core_clk) begin
        if (!rst_n_q) begin
            swapped <= 1'b1;
        end else begin
            swapped <= swapped_next;
        end
    end

    // Decode the accumulate step one stage early
    // The decode takes swapped as it will stand during the accumulate cycle,
    // which keeps swapped out of the one-cycle accumulate loop.
    assign beat2_start       = beat2_valid & beat2_first;
    assign start_from_acc    = beat2_start & !beat2_clear & (beat2_chain ^ swapped_next);
    assign start_from_shadow = beat2_start & !beat2_clear & !(beat2_chain ^ swapped_next);
    assign init_from_acc     = (beat2_valid & !beat2_first) | start_from_acc;
    assign init_from_shadow  = beat2_swap | start_from_shadow;
    assign shadow_from_acc   = beat2_swap | (beat2_start & !swapped_next);

    // Enable the PE pipelines while a beat is in flight
    assign pipeline_enable = bc_valid_q | beat1_valid | beat2_valid;

    // Pipeline the writeback
    always_ff @(posedge core_clk) begin
        if (!rst_n_q) begin
            writeback1_valid <= 1'b0;
        end else begin
            writeback1_valid <= wb_valid_q;
        end
    end

    always_ff @(posedge core_clk) begin
        writeback1_address <= {wb_tile_q[2:0], wb_row_q};
        writeback1_high    <= wb_tile_q[3];
    end

    // Pipeline the preload
    always_ff @(posedge core_clk) begin
        if (!rst_n_q) begin
            preload1_valid <= 1'b0;
            preload2_valid <= 1'b0;
        end else begin
            preload1_valid <= pl_valid_q;
            preload2_valid <= preload1_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        preload1_row    <= pl_row_q;
        preload1_high   <= pl_tile_q[3];
        preload2_row    <= preload1_row;
        preload2_to_acc <= swapped_next;
    end

    // Pipeline the slice read
    always_ff @(posedge core_clk) begin
        if (!rst_n_q) begin
            slice_read1_valid <= 1'b0;
            sl_rd_valid_out   <= 1'b0;
        end else begin
            slice_read1_valid <= sl_rd_valid_q;
            sl_rd_valid_out   <= slice_read1_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        slice_read1_high <= sl_rd_half_q;
    end

    // Serve the two local banks
    for (genvar j = 0; j < 2; j++) begin : g_bank
        logic [31:0] write_word;
        logic        write_high;

        // Sample the shadow of the writeback row
        always_ff @(posedge core_clk) begin
            writeback_data[j] <= shadow[wb_row_q][j];
        end

        // Read for a preload or a slice
        assign bank_read_enable[j]  = pl_valid_q | sl_rd_valid_q;
        assign bank_read_address[j] = pl_valid_q ? {pl_tile_q[2:0], pl_row_q} : sl_rd_addr_q[j];

        // Write a writeback or a slice into one half
        assign write_word             = writeback1_valid ? writeback_data[j] : sl_wr_data_q[j];
        assign write_high             = writeback1_valid ? writeback1_high : sl_wr_half_q;
        assign bank_write_enable[j]   = writeback1_valid | sl_wr_valid_q;
        assign bank_write_address[j]  = writeback1_valid ? writeback1_address : sl_wr_addr_q[j];
        assign bank_write_data[j]     = {write_word, write_word};
        assign bank_write_mask[j]     = write_high ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

        mxu_sram_64x64 u_bank (
            .clk           (core_clk),
            .read_enable   (bank_read_enable[j]),
            .read_address  (bank_read_address[j]),
            .read_data     (bank_read_data[j]),
            .write_enable  (bank_write_enable[j]),
            .write_address (bank_write_address[j]),
            .write_data    (bank_write_data[j]),
            .write_mask    (bank_write_mask[j])
        );

        // Select the preload half
        always_ff @(posedge core_clk) begin
            preload_data[j] <= preload1_high ? bank_read_data[j][63:32] : bank_read_data[j][31:0];
        end
    end

    // Select the slice read halves
    always_ff @(posedge core_clk) begin
        sl_rd_data0 <= slice_read1_high ? bank_read_data[0][63:32] : bank_read_data[0][31:0];
        sl_rd_data1 <= slice_read1_high ? bank_read_data[1][63:32] : bank_read_data[1][31:0];
    end

    // Place the PEs
    for (genvar r = 0; r < 8; r++) begin : g_row
        for (genvar j = 0; j < 2; j++) begin : g_column
            localparam int B_LANE = (j - r + 8) % 8;

            logic preload_hit;

            assign preload_hit = preload2_valid & (preload2_row == 3'(r));

            mxu_pe #(
                .DOT_DEPTH (DOT_DEPTH)
            ) u_pe (
                .clk              (core_clk),
                .rst_n            (rst_n_q),
                .test_enable      (test_enable),
                .pipeline_enable  (pipeline_enable),
                .a_lane           (bc_a_q[LANE_WIDTH*r +: LANE_WIDTH]),
                .b_lane           (bc_b_q[LANE_WIDTH*B_LANE +: LANE_WIDTH]),
                .a_signed         (bc_a_signed_q),
                .b_signed         (bc_b_signed_q),
                .init_from_acc    (init_from_acc),
                .init_from_shadow (init_from_shadow),
                .add_sum          (beat2_valid),
                .write_acc        (beat2_valid | beat2_swap),
                .shadow_from_acc  (shadow_from_acc),
                .preload_acc      (preload_hit & preload2_to_acc),
                .preload_shadow   (preload_hit & !preload2_to_acc),
                .preload_data     (preload_data[j]),
                .shadow           (shadow[r][j])
            );
        end
    end

endmodule
