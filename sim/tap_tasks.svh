// Test access port tasks

localparam real TCK_HALF = 10.0;

localparam bit [3:0] IR_IDCODE = 4'b0001;
localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;

// Move one TCK cycle: TMS and TDI change while TCK is low, TDO is taken
// at the rising edge
task automatic tap_cycle(input bit mode_select, input bit data_in, output logic data_out);
    tms = mode_select;
    tdi = data_in;
    #TCK_HALF;
    data_out = tdo;
    tck = 1'b1;
    #TCK_HALF;
    tck = 1'b0;
endtask

task automatic tap_idle(input int cycles);
    logic unused;
    repeat (cycles) begin
        tap_cycle(1'b0, 1'b0, unused);
    end
endtask

// Reset through TMS and settle in Run-Test/Idle
task automatic tap_reset;
    logic unused;
    repeat (5) begin
        tap_cycle(1'b1, 1'b0, unused);
    end
    tap_cycle(1'b0, 1'b0, unused);
endtask

// Shift from Run-Test/Idle through Select-DR (and Select-IR for an
// instruction), leaving through Update back to Run-Test/Idle
task automatic tap_scan(input bit instruction, input int bits, input bit [31:0] data_in, output logic [31:0] data_out);
    logic unused;

    tap_cycle(1'b1, 1'b0, unused);
    if (instruction) begin
        tap_cycle(1'b1, 1'b0, unused);
    end
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);

    data_out = '0;
    for (int i = 0; i < bits; i++) begin
        tap_cycle(i == bits - 1, data_in[i], data_out[i]);
    end

    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
endtask

task automatic tap_instruction(input bit [3:0] code);
    logic [31:0] captured;

    tap_scan(1'b1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== 4'b0101) begin
        $error("tap: instruction register captured %b, expected 0101", captured[3:0]);
    end
endtask

task automatic tap_data(input int bits, input bit [31:0] data_in, output logic [31:0] data_out);
    tap_scan(1'b0, bits, data_in, data_out);
endtask
