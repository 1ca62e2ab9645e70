// JTAG test access port

module mce_tap (
    input         tck,
    input         trst_n,
    input         tms,
    input         tdi,
    output reg    tdo,
    output reg    mbist_request,
    input         mbist_done,
    input  [25:0] mbist_fail
);

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR_SCAN   = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR_SCAN   = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    localparam [3:0] IDCODE       = 4'b0001;
    localparam [3:0] MBIST_CTRL   = 4'b1000;
    localparam [3:0] MBIST_STATUS = 4'b1001;

    localparam [3:0]  IR_CAPTURE   = 4'b0101;
    localparam [31:0] IDCODE_VALUE = 32'h0C0E_0001;

    reg  [3:0]  tap_state;
    reg  [3:0]  next_state;
    reg  [3:0]  ir_shift;
    reg  [3:0]  instruction;
    reg  [31:0] data_shift;
    wire        done_sync;
    wire [25:0] fail_sync;

    // Bring the result into TCK
    // These synchronizers are left without reset, because the TCK domain has
    // only the asynchronous trst_n. Three TCK edges refill them before any
    // Capture-DR.
    mce_sync #(.WIDTH(1)) u_done_sync (
        .clk   (tck),
        .rst_n (1'b1),
        .d     (mbist_done),
        .q     (done_sync)
    );

    mce_sync #(.WIDTH(26)) u_fail_sync (
        .clk   (tck),
        .rst_n (1'b1),
        .d     (mbist_fail),
        .q     (fail_sync)
    );

    // Controller state
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            tap_state <= TEST_LOGIC_RESET;
        else
            tap_state <= next_state;
    end

    always @* begin
        case (tap_state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        endcase
    end

    // Instruction shift stage
    always @(posedge tck) begin
        if (tap_state == CAPTURE_IR)
            ir_shift <= IR_CAPTURE;
        else if (tap_state == SHIFT_IR)
            ir_shift <= {tdi, ir_shift[3:1]};
    end

    // Instruction update on the falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            instruction <= IDCODE;
        else if (tap_state == TEST_LOGIC_RESET)
            instruction <= IDCODE;
        else if (tap_state == UPDATE_IR)
            instruction <= ir_shift;
    end

    // Data registers
    // One shift register serves every instruction. Its length follows the
    // instruction by where TDI enters: bit 31, bit 27 or bit 0.
    always @(posedge tck) begin
        if (tap_state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:       data_shift <= IDCODE_VALUE;
                MBIST_CTRL:   data_shift <= {31'd0, mbist_request};
                MBIST_STATUS: data_shift <= {4'd0, fail_sync, |fail_sync, done_sync};
                default:      data_shift <= 32'd0;
            endcase
        end else if (tap_state == SHIFT_DR) begin
            case (instruction)
                IDCODE:       data_shift <= {tdi, data_shift[31:1]};
                MBIST_STATUS: data_shift <= {4'd0, tdi, data_shift[27:1]};
                default:      data_shift <= {31'd0, tdi};
            endcase
        end
    end

    // Update the MBIST request
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            mbist_request <= 1'b0;
        else if (tap_state == TEST_LOGIC_RESET)
            mbist_request <= 1'b0;
        else if (tap_state == UPDATE_DR && instruction == MBIST_CTRL)
            mbist_request <= data_shift[0];
    end

    // Drive TDO on the falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            tdo <= 1'b0;
        else if (tap_state == SHIFT_IR)
            tdo <= ir_shift[0];
        else if (tap_state == SHIFT_DR)
            tdo <= data_shift[0];
        else
            tdo <= 1'b0;
    end

endmodule
