// Copy queue

module bank_copyq (
    input clk,
    input rst_n,
    input scan_en,
    input push_valid,
    input [12:0] push_ptr,
    input [11:0] push_num,
    input [7:0] push_cell,
    input slot_valid,
    input slot_decline,
    output copy_valid,
    output [12:0] copy_ptr,
    output [11:0] copy_num,
    output [7:0] copy_cell,
    output pending,
    input bist_start,
    output bist_done,
    output bist_fail
);

    genvar i;

    // Count writes and fetches, one bit wider than the macro address
    reg [7:0] write_ptr;
    reg [7:0] read_ptr;
    reg [7:0] visible_ptr;
    reg [2:0] push_delay;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 8'd0;
            push_delay <= 3'd0;
            visible_ptr <= 8'd0;
        end else begin
            write_ptr <= write_ptr + {7'd0, push_valid};
            push_delay <= {push_delay[1:0], push_valid};
            visible_ptr <= visible_ptr + {7'd0, push_delay[2]};
        end
    end

    // Prefetch two cells into flops
    reg [1:0] head_valid;
    reg head_read;
    reg head_write;
    reg fetch_pending;
    wire [65:0] head_entries;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    // Fill a slot from the oldest prefetched cell
    wire [32:0] head_cell = head_read ? head_entries[65:33] : head_entries[32:0];
    wire take = slot_valid & ~slot_decline & head_valid[head_read];

    // Fetch while the prefetch entries can take the word after the one in flight.
    // A cell becomes visible three cycles after its write, so that it reaches
    // exactly the slots offered eight or more cycles after its lane cell.
    wire [1:0] head_count = {1'b0, head_valid[0]} + {1'b0, head_valid[1]};
    wire fetch_room = ({1'b0, head_count} + {2'b0, fetch_pending}) <= {2'b0, take} + 3'd1;
    wire fetch = (visible_ptr != read_ptr) & fetch_room;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_ptr <= 8'd0;
            fetch_pending <= 1'b0;
            head_read <= 1'b0;
            head_write <= 1'b0;
            head_valid <= 2'b00;
        end else begin
            read_ptr <= read_ptr + {7'd0, fetch};
            fetch_pending <= fetch;
            head_read <= head_read ^ take;
            head_write <= head_write ^ fetch_pending;
            head_valid <= (head_valid & ~({head_read, ~head_read} & {2{take}})) | ({head_write, ~head_write} & {2{fetch_pending}});
        end
    end

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_head
            localparam [0:0] SLOT = i;
            wire entry_clk;
            reg [32:0] entry_cell;

            mce_clock_gate u_gate (
                .clk(clk),
                .enable(fetch_pending & (head_write == SLOT)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_cell <= read_word[32:0];
            end

            assign head_entries[33*i +: 33] = entry_cell;
        end
    endgenerate

    // Load the copy read register
    reg copy_valid_q;
    reg [32:0] copy_cell_q;
    wire copy_clk;

    mce_clock_gate u_copy_gate (
        .clk(clk),
        .enable(take | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(copy_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            copy_valid_q <= 1'b0;
        end else begin
            copy_valid_q <= take;
        end
    end

    always @(posedge copy_clk) begin
        if (!rst_n) begin
            copy_cell_q <= 33'd0;
        end else begin
            copy_cell_q <= head_cell;
        end
    end

    // Store one cell a word
    mce_sram_regfile u_store (
        .clk(clk),
        .rst_n(rst_n),
        .bist_start(bist_start),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .rd_en(fetch),
        .rd_addr(read_ptr[6:0]),
        .rd_data(read_word),
        .wr_en(push_valid),
        .wr_addr(write_ptr[6:0]),
        .wr_data({31'd0, push_ptr, push_num, push_cell}),
        .wr_mask({31'd0, {33{1'b1}}})
    );

    assign copy_valid = copy_valid_q;
    assign copy_ptr = copy_cell_q[32:20];
    assign copy_num = copy_cell_q[19:8];
    assign copy_cell = copy_cell_q[7:0];

    // Count only reads in flight as pending
    // Cells still queued are left out, because MBIST declines every slot and
    // they could never drain. March C- discards them with the macro.
    assign pending = fetch_pending | copy_valid_q;

endmodule
