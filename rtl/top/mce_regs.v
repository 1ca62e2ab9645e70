// Register port and core registers

module mce_regs (
    input              reg_clk,
    input              reg_rst_n,
    input              reg_req,
    input              reg_write,
    input      [15:0]  reg_addr,
    input      [31:0]  reg_wdata,
    output reg         reg_ack,
    output reg         reg_err,
    output reg [31:0]  reg_rdata,
    input              clk,
    input              rst_n,
    input              core_ready,
    input              mbist_hold,
    input              mbist_done,
    input              mbist_fail_any,
    input      [2:0]   count_copies,
    input      [2:0]   count_drops_token,
    input      [2:0]   count_drops_room,
    input      [2:0]   count_truncated,
    input      [2:0]   count_errors,
    output reg         bucket_write,
    output reg [5:0]   bucket_index,
    output reg [11:0]  bucket_wdata,
    input      [11:0]  bucket_config,
    input      [7:0]   bucket_level,
    output reg [15:0]  refill_interval,
    output reg         session_hold,
    output reg         session_write,
    output reg         session_read,
    output reg [5:0]   session_addr,
    output reg [27:0]  session_wdata,
    input      [27:0]  session_rdata,
    output reg [3:0]   cfg_valid,
    output reg         cfg_write,
    output reg [2:0]   cfg_addr,
    output reg [31:0]  cfg_wdata,
    input      [3:0]   cfg_ack,
    input      [127:0] cfg_rdata
);

    localparam [31:0] ID_VALUE = 32'h5C0E_0001;

    localparam [15:0] ADDR_ID          = 16'h0000;
    localparam [15:0] ADDR_STATUS      = 16'h0001;
    localparam [15:0] ADDR_REFILL      = 16'h0002;
    localparam [15:0] ADDR_ERRORS      = 16'h0003;
    localparam [15:0] ADDR_COPIES      = 16'h0004;
    localparam [15:0] ADDR_DROPS_TOKEN = 16'h0005;
    localparam [15:0] ADDR_DROPS_ROOM  = 16'h0006;
    localparam [15:0] ADDR_TRUNCATED   = 16'h0007;

    // 64-word pages, compared on address bits [15:6]
    localparam [9:0] PAGE_BUCKET  = 10'h004;
    localparam [9:0] PAGE_LEVEL   = 10'h005;
    localparam [9:0] PAGE_SESSION = 10'h008;

    // bank space, compared on address bits [15:10]
    localparam [5:0] PAGE_BANK = 6'h04;

    localparam [2:0] PORT_FLUSH   = 3'd0;
    localparam [2:0] PORT_IDLE    = 3'd1;
    localparam [2:0] PORT_CHECK   = 3'd2;
    localparam [2:0] PORT_WAIT    = 3'd3;
    localparam [2:0] PORT_RELEASE = 3'd4;
    localparam [2:0] PORT_SETTLE  = 3'd5;

    localparam [2:0] CORE_IDLE    = 3'd0;
    localparam [2:0] CORE_DECODE  = 3'd1;
    localparam [2:0] CORE_BUCKET  = 3'd2;
    localparam [2:0] CORE_SESSION = 3'd3;
    localparam [2:0] CORE_BANK    = 3'd4;
    localparam [2:0] CORE_FINISH  = 3'd5;
    localparam [2:0] CORE_DONE    = 3'd6;
    localparam [2:0] CORE_REFUSE  = 3'd7;

    localparam [3:0] SESSION_PULSE     = 4'd11;
    localparam [3:0] SESSION_WRITE_END = 4'd12;
    localparam [3:0] SESSION_READ_END  = 4'd14;

    reg  [2:0]   port_state;
    reg  [1:0]   flush_count;
    reg          port_request;
    reg          port_write;
    reg  [15:0]  port_addr;
    reg  [31:0]  port_wdata;
    wire         core_done_sync;
    wire         ready_sync;
    wire         hold_sync;
    wire         alive_sync;
    wire         mbist_done_sync;
    wire         mbist_fail_sync;

    reg  [2:0]   core_state;
    reg          core_done;
    reg          core_err;
    reg  [31:0]  core_rdata;
    reg          abandoned;
    wire         request_sync;
    reg          access_write;
    reg  [15:0]  access_addr;
    reg  [31:0]  access_wdata;
    reg  [3:0]   session_count;
    reg  [4:0]   status_launch;
    reg  [3:0]   cfg_ack_q;
    reg  [127:0] cfg_rdata_q;

    reg          answer_load;
    reg          answer_err;
    reg  [31:0]  answer_data;
    reg  [31:0]  counter_value;

    reg  [2:0]   events_copies;
    reg  [2:0]   events_drops_token;
    reg  [2:0]   events_drops_room;
    reg  [2:0]   events_truncated;
    reg  [2:0]   events_errors;
    reg  [15:0]  errors_count;
    reg  [31:0]  copies_count;
    reg  [31:0]  drops_token_count;
    reg  [31:0]  drops_room_count;
    reg  [31:0]  truncated_count;

    // Decode on the port side
    wire port_is_id        = port_addr == ADDR_ID;
    wire port_is_status    = port_addr == ADDR_STATUS;
    wire port_is_core_word = port_addr >= ADDR_REFILL && port_addr <= ADDR_TRUNCATED;
    wire port_is_table     = port_addr[15:6] == PAGE_BUCKET || port_addr[15:6] == PAGE_LEVEL || port_addr[15:6] == PAGE_SESSION;
    wire port_is_bank      = port_addr[15:10] == PAGE_BANK && port_addr[7:3] == 5'd0 && port_addr[2:0] < 3'd6;
    wire port_is_core      = port_is_core_word || port_is_table || port_is_bank;

    wire [31:0] status_value = {28'd0, mbist_fail_sync, mbist_done_sync, hold_sync, ready_sync};

    // Bring the core side into reg_clk
    mce_sync #(.WIDTH(1)) u_done_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (core_done),
        .q     (core_done_sync)
    );

    mce_sync #(.WIDTH(5)) u_status_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (status_launch),
        .q     ({alive_sync, mbist_fail_sync, mbist_done_sync, hold_sync, ready_sync})
    );

    // Port side of the handshake
    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            port_state   <= PORT_FLUSH;
            flush_count  <= 2'd0;
            port_request <= 1'b0;
            reg_ack      <= 1'b0;
            reg_err      <= 1'b0;
            reg_rdata    <= 32'd0;
        end else begin
            reg_ack   <= 1'b0;
            reg_err   <= 1'b0;
            reg_rdata <= 32'd0;

            case (port_state)
                // A request cut short by this reset may still be in the
                // synchronizer or may have raised done. Wait until the core
                // has seen it fall and done is low before the next access.
                PORT_FLUSH: begin
                    if (flush_count != 2'd3)
                        flush_count <= flush_count + 2'd1;
                    else if (!core_done_sync)
                        port_state <= PORT_IDLE;
                end

                PORT_IDLE: begin
                    if (reg_req)
                        port_state <= PORT_CHECK;
                end

                PORT_CHECK: begin
                    if (port_is_id || port_is_status) begin
                        reg_ack <= 1'b1;
                        if (!port_write)
                            reg_rdata <= port_is_id ? ID_VALUE : status_value;
                        port_state <= PORT_RELEASE;
                    end else if (!port_is_core || !alive_sync) begin
                        reg_ack    <= 1'b1;
                        reg_err    <= 1'b1;
                        port_state <= PORT_RELEASE;
                    end else begin
                        port_request <= 1'b1;
                        port_state   <= PORT_WAIT;
                    end
                end

                // A core in reset cannot answer, so a core reset during the
                // wait ends here with an error. A clearing core answers
                // with an error itself.
                PORT_WAIT: begin
                    if (core_done_sync) begin
                        reg_ack <= 1'b1;
                        reg_err <= core_err;
                        if (!port_write && !core_err)
                            reg_rdata <= core_rdata;
                        port_request <= 1'b0;
                        port_state   <= PORT_RELEASE;
                    end else if (!alive_sync) begin
                        reg_ack      <= 1'b1;
                        reg_err      <= 1'b1;
                        port_request <= 1'b0;
                        port_state   <= PORT_RELEASE;
                    end
                end

                // The next request may rise while done is still falling
                // behind its synchronizer, so only its low cycle is awaited.
                PORT_RELEASE: begin
                    if (!reg_req)
                        port_state <= PORT_SETTLE;
                end

                PORT_SETTLE: begin
                    if (!core_done_sync)
                        port_state <= PORT_IDLE;
                end

                default: begin
                    port_state <= PORT_FLUSH;
                end
            endcase
        end
    end

    // Hold the access fields
    // No reset here, because the core may still be sampling these fields
    // when a port reset lands.
    always @(posedge reg_clk) begin
        if (port_state == PORT_IDLE && reg_req) begin
            port_write <= reg_write;
            port_addr  <= reg_addr;
            port_wdata <= reg_wdata;
        end
    end

    // Bring the request into clk
    mce_sync #(.WIDTH(1)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (port_request),
        .q     (request_sync)
    );

    // Register the status bits before they cross
    // mbist_fail_any may come from gates, and a synchronizer must see one flop.
    always @(posedge clk) begin
        if (!rst_n)
            status_launch <= 5'd0;
        else
            status_launch <= {1'b1, mbist_fail_any, mbist_done, mbist_hold, core_ready};
    end

    // Register the bank answers
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_ack_q   <= 4'd0;
            cfg_rdata_q <= 128'd0;
        end else begin
            cfg_ack_q   <= cfg_ack;
            cfg_rdata_q <= cfg_rdata;
        end
    end

    // Take the access fields into clk
    always @(posedge clk) begin
        if (!rst_n) begin
            access_write <= 1'b0;
            access_addr  <= 16'd0;
            access_wdata <= 32'd0;
        end else if (core_state == CORE_IDLE && request_sync && core_ready) begin
            access_write <= port_write;
            access_addr  <= port_addr;
            access_wdata <= port_wdata;
        end
    end

    // Decode on the core side
    wire access_refill  = access_addr == ADDR_REFILL;
    wire access_counter = access_addr >= ADDR_ERRORS && access_addr <= ADDR_TRUNCATED;
    wire access_bucket  = access_addr[15:6] == PAGE_BUCKET;
    wire access_level   = access_addr[15:6] == PAGE_LEVEL;
    wire access_session = access_addr[15:6] == PAGE_SESSION;

    wire [1:0]  bank_select  = access_addr[9:8];
    wire        clear_cycle  = core_state == CORE_DECODE && access_counter && access_write;
    wire [31:0] bank_rdata   = cfg_rdata_q[32*bank_select +: 32];

    // Select a counter for reading
    always @* begin
        case (access_addr[2:0])
            ADDR_ERRORS[2:0]:      counter_value = {16'd0, errors_count};
            ADDR_COPIES[2:0]:      counter_value = copies_count;
            ADDR_DROPS_TOKEN[2:0]: counter_value = drops_token_count;
            ADDR_DROPS_ROOM[2:0]:  counter_value = drops_room_count;
            ADDR_TRUNCATED[2:0]:   counter_value = truncated_count;
            default:               counter_value = 32'd0;
        endcase
    end

    // Form the answer
    always @* begin
        answer_load = 1'b0;
        answer_err  = 1'b0;
        answer_data = 32'd0;
        case (core_state)
            CORE_DECODE: begin
                if (access_refill) begin
                    answer_load = 1'b1;
                    answer_data = {16'd0, refill_interval};
                end
                if (access_counter) begin
                    answer_load = 1'b1;
                    answer_data = counter_value;
                end
                if ((access_bucket || access_level) && access_write)
                    answer_load = 1'b1;
                if (access_session && mbist_hold) begin
                    answer_load = 1'b1;
                    answer_err  = 1'b1;
                end
            end

            CORE_BUCKET: begin
                answer_load = 1'b1;
                answer_data = access_level ? {24'd0, bucket_level} : {20'd0, bucket_config};
            end

            CORE_SESSION: begin
                if (session_count <= SESSION_PULSE && mbist_hold) begin
                    answer_load = 1'b1;
                    answer_err  = 1'b1;
                end else if (access_write && session_count == SESSION_WRITE_END) begin
                    answer_load = 1'b1;
                end else if (!access_write && session_count == SESSION_READ_END) begin
                    answer_load = 1'b1;
                    answer_data = {4'd0, session_rdata};
                end
            end

            CORE_REFUSE: begin
                answer_load = 1'b1;
                answer_err  = 1'b1;
            end

            CORE_BANK: begin
                if (cfg_ack_q[bank_select]) begin
                    answer_load = 1'b1;
                    answer_data = bank_rdata;
                end
            end

            default: begin
                answer_load = 1'b0;
            end
        endcase
    end

    // Keep the answer
    // No reset here, because the port side may sample the answer while a
    // core reset lands, and it must not see a half-cleared word.
    always @(posedge clk) begin
        if (answer_load) begin
            core_err   <= answer_err;
            core_rdata <= answer_data;
        end
    end

    // Core side of the handshake
    always @(posedge clk) begin
        if (!rst_n) begin
            core_state      <= CORE_IDLE;
            core_done       <= 1'b0;
            abandoned       <= 1'b0;
            session_count   <= 4'd0;
            refill_interval <= 16'd0;
            bucket_write    <= 1'b0;
            bucket_index    <= 6'd0;
            bucket_wdata    <= 12'd0;
            session_hold    <= 1'b0;
            session_write   <= 1'b0;
            session_read    <= 1'b0;
            session_addr    <= 6'd0;
            session_wdata   <= 28'd0;
            cfg_valid       <= 4'd0;
            cfg_write       <= 1'b0;
            cfg_addr        <= 3'd0;
            cfg_wdata       <= 32'd0;
        end else begin
            bucket_write  <= 1'b0;
            session_write <= 1'b0;
            session_read  <= 1'b0;
            cfg_valid     <= 4'd0;

            // A request that falls before its access ends was cut off by a
            // port reset. Finish the access but raise no done for it.
            if (core_state == CORE_IDLE)
                abandoned <= 1'b0;
            else if (!request_sync)
                abandoned <= 1'b1;

            case (core_state)
                CORE_IDLE: begin
                    if (request_sync && core_ready)
                        core_state <= CORE_DECODE;
                    else if (request_sync)
                        core_state <= CORE_REFUSE;
                end

                CORE_REFUSE: begin
                    core_state <= CORE_FINISH;
                end

                CORE_DECODE: begin
                    if (answer_load) begin
                        core_state <= CORE_FINISH;
                    end else if (access_bucket || access_level) begin
                        bucket_index <= access_addr[5:0];
                        core_state   <= CORE_BUCKET;
                    end else if (access_session) begin
                        session_hold  <= 1'b1;
                        session_addr  <= access_addr[5:0];
                        session_wdata <= access_wdata[27:0];
                        session_count <= 4'd0;
                        core_state    <= CORE_SESSION;
                    end else begin
                        // Only mapped addresses reach the core, so what
                        // remains is the bank space.
                        cfg_valid[bank_select] <= 1'b1;
                        cfg_write              <= access_write;
                        cfg_addr               <= access_addr[2:0];
                        cfg_wdata              <= access_wdata;
                        core_state             <= CORE_BANK;
                    end

                    if (access_refill && access_write)
                        refill_interval <= access_wdata[15:0];

                    if (access_bucket && access_write) begin
                        bucket_write <= 1'b1;
                        bucket_index <= access_addr[5:0];
                        bucket_wdata <= access_wdata[11:0];
                    end
                end

                CORE_BUCKET: begin
                    core_state <= CORE_FINISH;
                end

                CORE_SESSION: begin
                    session_count <= session_count + 4'd1;
                    if (answer_load) begin
                        session_hold <= 1'b0;
                        core_state   <= CORE_FINISH;
                    end else if (session_count == SESSION_PULSE) begin
                        session_write <= access_write;
                        session_read  <= !access_write;
                    end
                end

                CORE_BANK: begin
                    if (answer_load)
                        core_state <= CORE_FINISH;
                end

                CORE_FINISH: begin
                    if (request_sync && !abandoned) begin
                        core_done  <= 1'b1;
                        core_state <= CORE_DONE;
                    end else begin
                        core_state <= CORE_IDLE;
                    end
                end

                CORE_DONE: begin
                    if (!request_sync) begin
                        core_done  <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // Event counters
    // A write clears a counter, and the count restarts from the events of
    // that same cycle, so that no event is lost.
    function [31:0] add_saturate;
        input [31:0] count;
        input [2:0]  events;
        reg   [32:0] sum;
        begin
            sum          = {1'b0, count} + {30'd0, events};
            add_saturate = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end
    endfunction

    wire clear_errors      = clear_cycle && access_addr[2:0] == ADDR_ERRORS[2:0];
    wire clear_copies      = clear_cycle && access_addr[2:0] == ADDR_COPIES[2:0];
    wire clear_drops_token = clear_cycle && access_addr[2:0] == ADDR_DROPS_TOKEN[2:0];
    wire clear_drops_room  = clear_cycle && access_addr[2:0] == ADDR_DROPS_ROOM[2:0];
    wire clear_truncated   = clear_cycle && access_addr[2:0] == ADDR_TRUNCATED[2:0];

    // Register the event counts, so that the wide adders start at a flop
    always @(posedge clk) begin
        if (!rst_n) begin
            events_copies      <= 3'd0;
            events_drops_token <= 3'd0;
            events_drops_room  <= 3'd0;
            events_truncated   <= 3'd0;
            events_errors      <= 3'd0;
        end else begin
            events_copies      <= count_copies;
            events_drops_token <= count_drops_token;
            events_drops_room  <= count_drops_room;
            events_truncated   <= count_truncated;
            events_errors      <= count_errors;
        end
    end

    wire [15:0] errors_base = clear_errors ? 16'd0 : errors_count;
    wire [16:0] errors_sum  = {1'b0, errors_base} + {14'd0, events_errors};

    // Count with saturation
    always @(posedge clk) begin
        if (!rst_n) begin
            errors_count      <= 16'd0;
            copies_count      <= 32'd0;
            drops_token_count <= 32'd0;
            drops_room_count  <= 32'd0;
            truncated_count   <= 32'd0;
        end else begin
            errors_count      <= errors_sum[16] ? 16'hFFFF : errors_sum[15:0];
            copies_count      <= add_saturate(clear_copies ? 32'd0 : copies_count, events_copies);
            drops_token_count <= add_saturate(clear_drops_token ? 32'd0 : drops_token_count, events_drops_token);
            drops_room_count  <= add_saturate(clear_drops_room ? 32'd0 : drops_room_count, events_drops_room);
            truncated_count   <= add_saturate(clear_truncated ? 32'd0 : truncated_count, events_truncated);
        end
    end

endmodule
