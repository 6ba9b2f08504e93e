// Load queue and L2 read port
module mxu_stager_l2_read (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,
    input  logic [4:0]   rd_limit,

    input  logic         load_valid,
    input  logic         load_slice,
    input  logic         load_operand,
    input  logic         load_buffer,
    input  logic [11:0]  load_stride,
    input  logic [42:0]  load_addr,
    input  logic         load_column,
    input  logic [3:0]   load_tile,
    input  logic [2:0]   load_index,

    output logic         l2r_req_valid,
    output logic [47:0]  l2r_req_addr,
    output logic [63:0]  l2r_req_mask,
    input  logic         l2r_req_ready,
    input  logic         l2r_rsp_valid,
    input  logic [511:0] l2r_rsp_data,
    output logic         l2r_rsp_ready,

    output logic         line_valid,
    output logic [1:0]   line_kind,
    output logic [1:0]   line_entry,
    output logic [511:0] line_data,
    output logic         line_buffer,
    output logic         line_half,
    output logic         line_column,
    output logic [3:0]   line_tile,
    output logic [2:0]   line_index,

    input  logic         release_a,
    input  logic         release_b,
    input  logic         release_slice,

    input  logic         done_a,
    input  logic [1:0]   done_a_entry,
    input  logic         done_b,
    input  logic [1:0]   done_b_entry,
    input  logic         done_slice,
    input  logic [1:0]   done_slice_entry,

    output logic         ev_ld_reqd,
    output logic         ev_ld_done
);

    localparam logic [1:0] KIND_A     = 2'd0;
    localparam logic [1:0] KIND_B     = 2'd1;
    localparam logic [1:0] KIND_SLICE = 2'd2;

    logic [3:0]   entry_valid;
    logic [3:0]   entry_requesting;
    logic [3:0]   entry_done;
    logic [3:0]   entry_slice;
    logic [3:0]   entry_operand;
    logic [3:0]   entry_buffer;
    logic [3:0]   entry_column;
    logic [11:0]  entry_stride [4];
    logic [42:0]  entry_addr [4];
    logic [42:0]  entry_next_addr [4];
    logic [3:0]   entry_tile [4];
    logic [2:0]   entry_index [4];
    logic [2:0]   entry_line [4];
    logic [1:0]   alloc_pointer;
    logic [3:0]   request_first;
    logic [1:0]   report_pointer;

    logic [3:0]   request_second;
    logic [3:0]   entry_last;
    logic [3:0]   chosen_onehot;
    logic         chosen_slice;
    logic         first_eligible;
    logic         second_eligible;
    logic         pick_second;
    logic         turn_second;
    logic [1:0]   chosen;
    logic         chosen_last;
    logic [3:0]   chosen_tag;
    logic [42:0]  chosen_addr;
    logic [1:0]   chosen_mask;
    logic [4:0]   limit;
    logic [4:0]   tag_count;
    logic [4:0]   tag_count_next;
    logic         below_limit;
    logic         generate_request;
    logic         port_free;
    logic         port_clk;

    logic [1:0]   port_mask;
    logic         port_last;
    logic         skid_valid;
    logic [42:0]  skid_addr;
    logic [1:0]   skid_mask;
    logic         skid_last;

    logic [3:0]   tag_fifo [32];
    logic [4:0]   tag_write;
    logic [4:0]   tag_read;
    logic [4:0]   next_read;
    logic [3:0]   next_tag;

    logic         capture_clk;
    logic [511:0] capture_data;
    logic         capture_valid;
    logic         skid_allowed;

    logic [1:0]   used_a;
    logic [1:0]   used_b;
    logic         used_slice;
    logic [4:0]   after_read;
    logic         next_exists;
    logic         after_exists;
    logic [1:0]   next_kind;
    logic [1:0]   after_kind;
    logic [1:0]   held_a;
    logic [1:0]   held_b;
    logic         held_slice;
    logic         next_free;
    logic         after_free;
    logic         ready_next;

    // Queue the issued loads
    always_ff @(posedge clk) begin
        if (load_valid) begin
            entry_slice[alloc_pointer]   <= load_slice;
            entry_operand[alloc_pointer] <= load_operand;
            entry_buffer[alloc_pointer]  <= load_buffer;
            entry_column[alloc_pointer]  <= load_column;
            entry_stride[alloc_pointer]  <= load_stride;
            entry_tile[alloc_pointer]    <= load_tile;
            entry_index[alloc_pointer]   <= load_index;
        end
    end

    // Step each tile load to its next line address
    // The stride only reaches bit 12 of the 32-byte address, so the upper
    // bits take a carry-select increment beside the short add. The increment
    // finds its carries with a prefix tree of five levels.
    for (genvar e = 0; e < 4; e++) begin : g_entry
        logic [13:0] low_sum;
        logic [29:0] ones_below [6];
        logic [29:0] high_next;

        assign low_sum       = {1'b0, entry_addr[e][12:0]} + {1'b0, entry_stride[e], 1'b0};
        assign ones_below[0] = {entry_addr[e][41:13], 1'b1};

        for (genvar level = 0; level < 5; level++) begin : g_level
            for (genvar i = 0; i < 30; i++) begin : g_bit
                if (i >= (1 << level)) begin : g_join
                    assign ones_below[level+1][i] = ones_below[level][i] & ones_below[level][i-(1<<level)];
                end else begin : g_pass
                    assign ones_below[level+1][i] = ones_below[level][i];
                end
            end
        end

        assign high_next          = entry_addr[e][42:13] ^ ones_below[5];
        assign entry_last[e]      = entry_slice[e] | (entry_line[e] == 3'd7);
        assign entry_next_addr[e] = {low_sum[13] ? high_next : entry_addr[e][42:13], low_sum[12:0]};

        always_ff @(posedge clk) begin
            if (load_valid & (alloc_pointer == 2'(e))) begin
                entry_addr[e] <= load_addr;
                entry_line[e] <= 3'd0;
            end else if (generate_request & chosen_onehot[e]) begin
                entry_line[e] <= entry_line[e] + 3'd1;
                if (!entry_slice[e]) begin
                    entry_addr[e] <= entry_next_addr[e];
                end
            end
        end
    end

    // Pick the oldest load, alternating with the next one across A and B
    // The turn passes to the next load after every line of the oldest, so a
    // load that joins late starts at once. The oldest still has the fewer
    // lines left, which keeps the loads' last requests in issue order.
    // Both pointers are one-hot, so each test is an and-or over the entries.
    assign request_second  = {request_first[2:0], request_first[3]};
    assign first_eligible  = |(entry_requesting & request_first);
    assign second_eligible = |(entry_requesting & request_second)
                           & !(|(entry_slice & request_first)) & !(|(entry_slice & request_second))
                           & (|(entry_operand & request_first) != |(entry_operand & request_second));
    assign pick_second     = second_eligible & turn_second;
    assign chosen_onehot   = pick_second ? request_second : request_first;
    assign chosen          = {chosen_onehot[3] | chosen_onehot[2], chosen_onehot[3] | chosen_onehot[1]};
    assign chosen_slice    = |(entry_slice & chosen_onehot);
    assign chosen_last     = |(entry_last & chosen_onehot);
    assign chosen_tag      = {chosen_slice ? KIND_SLICE : {1'b0, |(entry_operand & chosen_onehot)}, chosen};
    assign chosen_mask     = chosen_slice ? {chosen_addr[0], !chosen_addr[0]} : 2'b11;

    always_comb begin
        chosen_addr = 43'd0;
        for (int e = 0; e < 4; e++) begin
            chosen_addr = chosen_addr | ({43{chosen_onehot[e]}} & entry_addr[e]);
        end
    end

    // Generate a request while fewer than rd_limit are outstanding
    // The tag count includes the requests still waiting at the port, so it
    // bounds the accepted and unanswered requests. A request is generated
    // only while the skid entry is free, which keeps the generator off the
    // L2's late ready.
    assign generate_request = first_eligible & below_limit & !skid_valid;
    assign tag_count_next   = tag_count + {4'd0, generate_request} - {4'd0, capture_valid};

    always_ff @(posedge clk) begin
        limit <= (rd_limit == 5'd0) ? 5'd1 : rd_limit;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid      <= 4'd0;
            entry_requesting <= 4'd0;
            entry_done       <= 4'd0;
            alloc_pointer    <= 2'd0;
            request_first    <= 4'b0001;
            report_pointer   <= 2'd0;
            turn_second      <= 1'b0;
            ev_ld_done       <= 1'b0;
        end else begin
            if (load_valid) begin
                entry_valid[alloc_pointer]      <= 1'b1;
                entry_requesting[alloc_pointer] <= 1'b1;
                alloc_pointer                   <= alloc_pointer + 2'd1;
            end
            if (generate_request) begin
                turn_second <= !pick_second & !chosen_last;
                if (chosen_last) begin
                    entry_requesting[chosen] <= 1'b0;
                end
                if (chosen_last & !pick_second) begin
                    request_first <= request_second;
                end
            end
            if (done_a) begin
                entry_done[done_a_entry] <= 1'b1;
            end
            if (done_b) begin
                entry_done[done_b_entry] <= 1'b1;
            end
            if (done_slice) begin
                entry_done[done_slice_entry] <= 1'b1;
            end
            ev_ld_done <= entry_valid[report_pointer] & entry_done[report_pointer];
            if (entry_valid[report_pointer] & entry_done[report_pointer]) begin
                entry_valid[report_pointer] <= 1'b0;
                entry_done[report_pointer]  <= 1'b0;
                report_pointer              <= report_pointer + 2'd1;
            end
        end
    end

    // Hold requests in the port register and one skid entry
    // Ready only opens the port register's clock gate, which loads the skid
    // entry or a new request, so it drives one gate and the valid bit.
    assign port_free = !l2r_req_valid | l2r_req_ready;

    // Move the skid entry to the port only while the limit in force allows one more accepted
    // request. The tag count holds the skid entry, the port's request (taken now or not) and
    // every request accepted and unanswered, so the entry may go while the count is at most
    // the limit; a limit lowered while the L2 holds the port keeps the entry back until enough
    // responses have come.
    assign skid_allowed = tag_count <= limit;

    mxu_icg u_port_gate (
        .clk         (clk),
        .enable      (port_free | !rst_n),
        .test_enable (scan_mode),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l2r_req_valid <= 1'b0;
            skid_valid    <= 1'b0;
            ev_ld_reqd    <= 1'b0;
        end else begin
            l2r_req_valid <= port_free ? (skid_valid ? skid_allowed : generate_request) : 1'b1;
            skid_valid    <= skid_valid ? !(port_free & skid_allowed) : (!port_free & generate_request);
            ev_ld_reqd    <= l2r_req_valid & l2r_req_ready & port_last;
        end
    end

    always_ff @(posedge port_clk) begin
        if (!rst_n) begin
            port_mask <= 2'b00;
            port_last <= 1'b0;
        end else begin
            port_mask <= skid_valid ? skid_mask : chosen_mask;
            port_last <= skid_valid ? skid_last : chosen_last;
        end
        l2r_req_addr[47:5] <= skid_valid ? skid_addr : chosen_addr;
    end

    always_ff @(posedge clk) begin
        if (!skid_valid) begin
            skid_addr <= chosen_addr;
            skid_mask <= chosen_mask;
            skid_last <= chosen_last;
        end
    end

    assign l2r_req_addr[4:0] = 5'd0;
    assign l2r_req_mask      = {{32{port_mask[1]}}, {32{port_mask[0]}}};

    // Tag each request with its kind and load
    always_ff @(posedge clk) begin
        if (generate_request) begin
            tag_fifo[tag_write] <= chosen_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_write   <= 5'd0;
            tag_read    <= 5'd0;
            tag_count   <= 5'd0;
            below_limit <= 1'b0;
        end else begin
            if (generate_request) begin
                tag_write <= tag_write + 5'd1;
            end
            if (capture_valid) begin
                tag_read <= tag_read + 5'd1;
            end
            tag_count   <= tag_count_next;
            below_limit <= tag_count_next < limit;
        end
    end

    // Keep the tag of the oldest unanswered request and its load at hand
    assign next_read = tag_read + {4'd0, capture_valid};
    assign next_tag  = (next_read == tag_write) ? chosen_tag : tag_fifo[next_read];

    always_ff @(posedge clk) begin
        line_kind   <= next_tag[3:2];
        line_entry  <= next_tag[1:0];
        line_buffer <= entry_buffer[next_tag[1:0]];
        line_half   <= entry_addr[next_tag[1:0]][0];
        line_column <= entry_column[next_tag[1:0]];
        line_tile   <= entry_tile[next_tag[1:0]];
        line_index  <= entry_index[next_tag[1:0]];
    end

    // Capture the response while ready is high
    mxu_icg u_capture_gate (
        .clk         (clk),
        .enable      (l2r_rsp_ready | !rst_n),
        .test_enable (scan_mode),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_data <= l2r_rsp_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= l2r_rsp_valid & l2r_rsp_ready;
        end
    end

    // Hand the captured line to its writer
    assign line_valid = capture_valid;
    assign line_data  = capture_data;

    // Count the line buffers in use
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            used_a     <= 2'd0;
            used_b     <= 2'd0;
            used_slice <= 1'b0;
        end else begin
            used_a     <= held_a - {1'b0, release_a};
            used_b     <= held_b - {1'b0, release_b};
            used_slice <= held_slice & !release_slice;
        end
    end

    assign held_a     = used_a + {1'b0, capture_valid & (line_kind == KIND_A)};
    assign held_b     = used_b + {1'b0, capture_valid & (line_kind == KIND_B)};
    assign held_slice = used_slice | (capture_valid & (line_kind == KIND_SLICE));

    // Raise ready only when the next response has a free line buffer
    // Ready is registered, so a response may also arrive at the coming edge.
    // While ready is high the one after it must then fit as well.
    assign after_read   = next_read + 5'd1;
    assign next_exists  = next_read != tag_write;
    assign after_exists = next_exists & (after_read != tag_write);
    assign next_kind    = tag_fifo[next_read][3:2];
    assign after_kind   = tag_fifo[after_read][3:2];

    always_comb begin
        case (next_kind)
            KIND_A:  next_free = held_a < 2'd2;
            KIND_B:  next_free = held_b < 2'd2;
            default: next_free = !held_slice;
        endcase
        case (after_kind)
            KIND_A:  after_free = (next_kind == KIND_A) ? (held_a == 2'd0) : (held_a < 2'd2);
            KIND_B:  after_free = (next_kind == KIND_B) ? (held_b == 2'd0) : (held_b < 2'd2);
            default: after_free = (next_kind != KIND_SLICE) & !held_slice;
        endcase
    end

    assign ready_next = next_exists & next_free & (!l2r_rsp_ready | (after_exists & after_free));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l2r_rsp_ready <= 1'b0;
        end else begin
            l2r_rsp_ready <= ready_next;
        end
    end

endmodule
