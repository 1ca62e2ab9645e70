// Sculpin-MCE top level

module sculpin_mce (
    input clk,
    input rst_n,

    // Dequeue lanes
    input [3:0] lane_valid,
    input [59:0] lane_ptr,
    input [11:0] lane_port,
    input [31:0] lane_cell,
    input [3:0] lane_last,
    input [3:0] lane_mirror,
    input [23:0] lane_session,
    output lane_hold,

    // Slot offers and enqueue updates
    input [3:0] slot_valid,
    input [3:0] enq_valid,
    input [51:0] enq_ptr,
    input [15:0] enq_refs,
    output enq_hold,

    // Copy reads and pointer returns
    output [3:0] copy_valid,
    output [51:0] copy_ptr,
    output [47:0] copy_num,
    output [31:0] copy_cell,
    output [3:0] ret_valid,
    output [51:0] ret_ptr,

    // Descriptors
    output [1:0] desc_valid,
    output [63:0] desc_data,
    input desc_ready,

    // Register port
    input reg_clk,
    input reg_rst_n,
    input reg_req,
    input reg_write,
    input [15:0] reg_addr,
    input [31:0] reg_wdata,
    output reg_ack,
    output reg_err,
    output [31:0] reg_rdata,

    // Test access port
    input tck,
    input tms,
    input tdi,
    input trst_n,
    output tdo,

    // Scan
    input test_mode,
    input scan_en,
    input [31:0] scan_in,
    output [31:0] scan_out
);

    genvar n;

    // Resets
    wire core_rst_n;
    wire reg_sync_rst_n;
    reg bank_rst_n;

    mce_reset_sync u_core_reset (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    mce_reset_sync u_reg_reset (
        .clk(reg_clk),
        .rst_n_in(reg_rst_n),
        .test_mode(test_mode),
        .rst_n_out(reg_sync_rst_n)
    );

    always @(posedge clk) begin
        bank_rst_n <= core_rst_n;
    end

    // Lanes and session tables
    wire [3:0] pin_valid;
    wire [7:0] pin_bank;
    wire [3:0] served;
    wire [3:0] decide_valid;
    wire [7:0] decide_bank;
    wire [51:0] decide_ptr;
    wire [11:0] decide_port;
    wire [31:0] decide_cell;
    wire [3:0] decide_last;
    wire [3:0] decide_first;
    wire [3:0] decide_mirror;
    wire [111:0] entries;
    wire [3:0] session_done;
    wire [3:0] session_fail;
    wire macro_start;
    wire session_write;
    wire session_read;
    wire [5:0] session_addr;
    wire [27:0] session_wdata;

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_lane
            wire lookup;
            wire [5:0] lookup_session;

            mce_lane_in u_lane (
                .clk(clk),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .lane_valid(lane_valid[n]),
                .lane_ptr(lane_ptr[15*n +: 15]),
                .lane_port(lane_port[3*n +: 3]),
                .lane_cell(lane_cell[8*n +: 8]),
                .lane_last(lane_last[n]),
                .lane_mirror(lane_mirror[n]),
                .lane_session(lane_session[6*n +: 6]),
                .served(served[n]),
                .pin_valid(pin_valid[n]),
                .pin_bank(pin_bank[2*n +: 2]),
                .lookup(lookup),
                .lookup_session(lookup_session),
                .valid(decide_valid[n]),
                .bank(decide_bank[2*n +: 2]),
                .ptr(decide_ptr[13*n +: 13]),
                .port(decide_port[3*n +: 3]),
                .index(decide_cell[8*n +: 8]),
                .last(decide_last[n]),
                .first(decide_first[n]),
                .mirror(decide_mirror[n])
            );

            mce_session u_session (
                .clk(clk),
                .rst_n(core_rst_n),
                .bist_start(macro_start),
                .bist_done(session_done[n]),
                .bist_fail(session_fail[n]),
                .lookup(lookup),
                .lookup_session(lookup_session),
                .entry(entries[28*n +: 28]),
                .session_write(session_write),
                .session_read(session_read),
                .session_addr(session_addr),
                .session_wdata(session_wdata)
            );
        end
    endgenerate

    // Buckets and admission
    wire [15:0] refill_interval;
    wire bucket_write;
    wire [5:0] bucket_index;
    wire [11:0] bucket_wdata;
    wire [11:0] bucket_config;
    wire [7:0] bucket_level;
    wire [23:0] lane_bucket;
    wire [15:0] lane_tokens;
    wire [3:0] lane_debit;
    wire [3:0] lane_copy;
    wire [47:0] lane_num;
    wire [1:0] desc_written;
    wire [7:0] end_valid;
    wire [255:0] end_desc;
    wire [2:0] count_copies;
    wire [2:0] count_drops_token;
    wire [2:0] count_drops_room;
    wire [2:0] count_truncated;
    wire [2:0] count_errors;

    mce_buckets u_buckets (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .refill_interval(refill_interval),
        .bucket_write(bucket_write),
        .bucket_index(bucket_index),
        .bucket_wdata(bucket_wdata),
        .bucket_config(bucket_config),
        .bucket_level(bucket_level),
        .lane_bucket(lane_bucket),
        .lane_debit(lane_debit),
        .lane_tokens(lane_tokens)
    );

    mce_admit u_admit (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .lane_valid(decide_valid),
        .lane_first(decide_first),
        .lane_last(decide_last),
        .lane_mirror(decide_mirror),
        .lane_port(decide_port),
        .lane_cell(decide_cell),
        .lane_bank(decide_bank),
        .lane_entry(entries),
        .lane_bucket(lane_bucket),
        .lane_tokens(lane_tokens),
        .lane_debit(lane_debit),
        .lane_copy(lane_copy),
        .lane_num(lane_num),
        .copy_return(copy_valid),
        .desc_written(desc_written),
        .end_valid(end_valid),
        .end_desc(end_desc),
        .count_copies(count_copies),
        .count_drops_token(count_drops_token),
        .count_drops_room(count_drops_room),
        .count_truncated(count_truncated)
    );

    // Crossbar and bank ports
    wire mbist_hold;
    wire [3:0] req_valid;
    wire [51:0] req_ptr;
    wire [3:0] req_copy;
    wire [47:0] req_num;
    wire [31:0] req_cell;
    wire [3:0] bank_slot_valid;
    wire [3:0] bank_enq_valid;
    wire [51:0] bank_enq_ptr;
    wire [15:0] bank_enq_refs;
    wire [3:0] bank_copy_valid;
    wire [51:0] bank_copy_ptr;
    wire [47:0] bank_copy_num;
    wire [31:0] bank_copy_cell;
    wire [3:0] bank_ret_valid;
    wire [51:0] bank_ret_ptr;

    mce_xbar u_xbar (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .mbist_hold(mbist_hold),
        .pin_valid(pin_valid),
        .pin_bank(pin_bank),
        .served(served),
        .lane_valid(decide_valid),
        .lane_bank(decide_bank),
        .lane_ptr(decide_ptr),
        .lane_cell(decide_cell),
        .lane_copy(lane_copy),
        .lane_num(lane_num),
        .slot_valid(slot_valid),
        .enq_valid(enq_valid),
        .enq_ptr(enq_ptr),
        .enq_refs(enq_refs),
        .req_valid(req_valid),
        .req_ptr(req_ptr),
        .req_copy(req_copy),
        .req_num(req_num),
        .req_cell(req_cell),
        .bank_slot_valid(bank_slot_valid),
        .bank_enq_valid(bank_enq_valid),
        .bank_enq_ptr(bank_enq_ptr),
        .bank_enq_refs(bank_enq_refs),
        .bank_copy_valid(bank_copy_valid),
        .bank_copy_ptr(bank_copy_ptr),
        .bank_copy_num(bank_copy_num),
        .bank_copy_cell(bank_copy_cell),
        .bank_ret_valid(bank_ret_valid),
        .bank_ret_ptr(bank_ret_ptr),
        .copy_valid(copy_valid),
        .copy_ptr(copy_ptr),
        .copy_num(copy_num),
        .copy_cell(copy_cell),
        .ret_valid(ret_valid),
        .ret_ptr(ret_ptr),
        .count_errors(count_errors)
    );

    // Descriptors
    wire [1:0] desc_done;
    wire [1:0] desc_fail;

    mce_desc u_desc (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .flush(mbist_hold),
        .end_valid(end_valid),
        .end_desc(end_desc),
        .desc_written(desc_written),
        .desc_ready(desc_ready),
        .desc_valid(desc_valid),
        .desc_data(desc_data),
        .bist_start(macro_start),
        .bist_done(desc_done),
        .bist_fail(desc_fail)
    );

    // Bank partitions
    wire [3:0] bank_lane_hold;
    wire [3:0] bank_enq_hold;
    wire [3:0] bank_ready;
    wire [3:0] bank_idle;
    wire [3:0] bank_mbist_done;
    wire [19:0] bank_mbist_fail;
    wire [31:0] bank_scan_out;
    wire [3:0] cfg_valid;
    wire cfg_write;
    wire [2:0] cfg_addr;
    wire [31:0] cfg_wdata;
    wire [3:0] cfg_ack;
    wire [127:0] cfg_rdata;
    reg bank_mbist_start;

    mce_bank u_bank0 (
        .clk(clk),
        .rst_n(bank_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:0]),
        .scan_out(bank_scan_out[7:0]),
        .req_valid(req_valid[0]),
        .req_ptr(req_ptr[12:0]),
        .req_copy(req_copy[0]),
        .req_num(req_num[11:0]),
        .req_cell(req_cell[7:0]),
        .enq_valid(bank_enq_valid[0]),
        .enq_ptr(bank_enq_ptr[12:0]),
        .enq_refs(bank_enq_refs[3:0]),
        .slot_valid(bank_slot_valid[0]),
        .copy_valid(bank_copy_valid[0]),
        .copy_ptr(bank_copy_ptr[12:0]),
        .copy_num(bank_copy_num[11:0]),
        .copy_cell(bank_copy_cell[7:0]),
        .ret_valid(bank_ret_valid[0]),
        .ret_ptr(bank_ret_ptr[12:0]),
        .lane_hold(bank_lane_hold[0]),
        .enq_hold(bank_enq_hold[0]),
        .ready(bank_ready[0]),
        .idle(bank_idle[0]),
        .cfg_valid(cfg_valid[0]),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack[0]),
        .cfg_rdata(cfg_rdata[31:0]),
        .mbist_start(bank_mbist_start),
        .mbist_done(bank_mbist_done[0]),
        .mbist_fail(bank_mbist_fail[4:0])
    );

    mce_bank u_bank1 (
        .clk(clk),
        .rst_n(bank_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[15:8]),
        .scan_out(bank_scan_out[15:8]),
        .req_valid(req_valid[1]),
        .req_ptr(req_ptr[25:13]),
        .req_copy(req_copy[1]),
        .req_num(req_num[23:12]),
        .req_cell(req_cell[15:8]),
        .enq_valid(bank_enq_valid[1]),
        .enq_ptr(bank_enq_ptr[25:13]),
        .enq_refs(bank_enq_refs[7:4]),
        .slot_valid(bank_slot_valid[1]),
        .copy_valid(bank_copy_valid[1]),
        .copy_ptr(bank_copy_ptr[25:13]),
        .copy_num(bank_copy_num[23:12]),
        .copy_cell(bank_copy_cell[15:8]),
        .ret_valid(bank_ret_valid[1]),
        .ret_ptr(bank_ret_ptr[25:13]),
        .lane_hold(bank_lane_hold[1]),
        .enq_hold(bank_enq_hold[1]),
        .ready(bank_ready[1]),
        .idle(bank_idle[1]),
        .cfg_valid(cfg_valid[1]),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack[1]),
        .cfg_rdata(cfg_rdata[63:32]),
        .mbist_start(bank_mbist_start),
        .mbist_done(bank_mbist_done[1]),
        .mbist_fail(bank_mbist_fail[9:5])
    );

    mce_bank u_bank2 (
        .clk(clk),
        .rst_n(bank_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[23:16]),
        .scan_out(bank_scan_out[23:16]),
        .req_valid(req_valid[2]),
        .req_ptr(req_ptr[38:26]),
        .req_copy(req_copy[2]),
        .req_num(req_num[35:24]),
        .req_cell(req_cell[23:16]),
        .enq_valid(bank_enq_valid[2]),
        .enq_ptr(bank_enq_ptr[38:26]),
        .enq_refs(bank_enq_refs[11:8]),
        .slot_valid(bank_slot_valid[2]),
        .copy_valid(bank_copy_valid[2]),
        .copy_ptr(bank_copy_ptr[38:26]),
        .copy_num(bank_copy_num[35:24]),
        .copy_cell(bank_copy_cell[23:16]),
        .ret_valid(bank_ret_valid[2]),
        .ret_ptr(bank_ret_ptr[38:26]),
        .lane_hold(bank_lane_hold[2]),
        .enq_hold(bank_enq_hold[2]),
        .ready(bank_ready[2]),
        .idle(bank_idle[2]),
        .cfg_valid(cfg_valid[2]),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack[2]),
        .cfg_rdata(cfg_rdata[95:64]),
        .mbist_start(bank_mbist_start),
        .mbist_done(bank_mbist_done[2]),
        .mbist_fail(bank_mbist_fail[14:10])
    );

    mce_bank u_bank3 (
        .clk(clk),
        .rst_n(bank_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[31:24]),
        .scan_out(bank_scan_out[31:24]),
        .req_valid(req_valid[3]),
        .req_ptr(req_ptr[51:39]),
        .req_copy(req_copy[3]),
        .req_num(req_num[47:36]),
        .req_cell(req_cell[31:24]),
        .enq_valid(bank_enq_valid[3]),
        .enq_ptr(bank_enq_ptr[51:39]),
        .enq_refs(bank_enq_refs[15:12]),
        .slot_valid(bank_slot_valid[3]),
        .copy_valid(bank_copy_valid[3]),
        .copy_ptr(bank_copy_ptr[51:39]),
        .copy_num(bank_copy_num[47:36]),
        .copy_cell(bank_copy_cell[31:24]),
        .ret_valid(bank_ret_valid[3]),
        .ret_ptr(bank_ret_ptr[51:39]),
        .lane_hold(bank_lane_hold[3]),
        .enq_hold(bank_enq_hold[3]),
        .ready(bank_ready[3]),
        .idle(bank_idle[3]),
        .cfg_valid(cfg_valid[3]),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack[3]),
        .cfg_rdata(cfg_rdata[127:96]),
        .mbist_start(bank_mbist_start),
        .mbist_done(bank_mbist_done[3]),
        .mbist_fail(bank_mbist_fail[19:15])
    );

    // Bank status registers
    reg [3:0] bank_lane_hold_q;
    reg [3:0] bank_enq_hold_q;
    reg [3:0] bank_ready_q;
    reg [3:0] bank_idle_q;
    reg [3:0] bank_mbist_done_q;
    reg [19:0] bank_mbist_fail_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            bank_lane_hold_q <= 4'hf;
            bank_enq_hold_q <= 4'hf;
            bank_ready_q <= 4'd0;
            bank_idle_q <= 4'd0;
            bank_mbist_done_q <= 4'd0;
            bank_mbist_fail_q <= 20'd0;
            bank_mbist_start <= 1'b0;
        end else begin
            bank_lane_hold_q <= bank_lane_hold;
            bank_enq_hold_q <= bank_enq_hold;
            bank_ready_q <= bank_ready;
            bank_idle_q <= bank_idle;
            bank_mbist_done_q <= bank_mbist_done;
            bank_mbist_fail_q <= bank_mbist_fail;
            bank_mbist_start <= macro_start;
        end
    end

    // Trust the banks' ready only some cycles after reset, since an old one can still be on its way
    reg [2:0] settle;
    reg ready;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            settle <= 3'd0;
            ready <= 1'b0;
        end else begin
            if (settle != 3'd7) begin
                settle <= settle + 3'd1;
            end
            ready <= settle == 3'd7 && bank_ready_q == 4'hf;
        end
    end

    // Hold pin registers
    wire session_hold;
    reg lane_hold_q;
    reg enq_hold_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            lane_hold_q <= 1'b1;
            enq_hold_q <= 1'b1;
        end else begin
            lane_hold_q <= !ready || bank_lane_hold_q != 4'd0 || session_hold || mbist_hold;
            enq_hold_q <= !ready || bank_enq_hold_q != 4'd0 || mbist_hold;
        end
    end

    // The synchronized reset drives the holds directly, because the hold registers see it a cycle too late
    assign lane_hold = lane_hold_q | ~core_rst_n;
    assign enq_hold = enq_hold_q | ~core_rst_n;

    // Quiet core for MBIST, pending descriptors aside
    reg core_idle;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            core_idle <= 1'b0;
        end else begin
            core_idle <= pin_valid == 4'd0 && decide_valid == 4'd0 && req_valid == 4'd0
                && bank_enq_valid == 4'd0 && copy_valid == 4'd0 && ret_valid == 4'd0 && bank_idle_q == 4'hf;
        end
    end

    // Register port
    wire [25:0] mbist_fail;
    wire mbist_done;

    mce_regs u_regs (
        .reg_clk(reg_clk),
        .reg_rst_n(reg_sync_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_err(reg_err),
        .reg_rdata(reg_rdata),
        .clk(clk),
        .rst_n(core_rst_n),
        .core_ready(ready),
        .mbist_hold(mbist_hold),
        .mbist_done(mbist_done),
        .mbist_fail_any(mbist_fail != 26'd0),
        .count_copies(count_copies),
        .count_drops_token(count_drops_token),
        .count_drops_room(count_drops_room),
        .count_truncated(count_truncated),
        .count_errors(count_errors),
        .bucket_write(bucket_write),
        .bucket_index(bucket_index),
        .bucket_wdata(bucket_wdata),
        .bucket_config(bucket_config),
        .bucket_level(bucket_level),
        .refill_interval(refill_interval),
        .session_hold(session_hold),
        .session_write(session_write),
        .session_read(session_read),
        .session_addr(session_addr),
        .session_wdata(session_wdata),
        .session_rdata(entries[27:0]),
        .cfg_valid(cfg_valid),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata)
    );

    // Test access port and MBIST
    wire mbist_request;

    mce_tap u_tap (
        .tck(tck),
        .trst_n(trst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .mbist_request(mbist_request),
        .mbist_done(mbist_done),
        .mbist_fail(mbist_fail)
    );

    mce_mbist u_mbist (
        .clk(clk),
        .rst_n(core_rst_n),
        .mbist_request(mbist_request),
        .core_idle(core_idle),
        .mbist_hold(mbist_hold),
        .macro_start(macro_start),
        .top_done({desc_done, session_done}),
        .top_fail({desc_fail, session_fail}),
        .bank_done(bank_mbist_done_q),
        .bank_fail(bank_mbist_fail_q),
        .mbist_done(mbist_done),
        .mbist_fail(mbist_fail)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 32'd0;

endmodule
