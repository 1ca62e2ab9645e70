// Register file model 128x64 with a stuck bit

module fakeregfile_128x64 (
    output reg [63:0] rdata_out,
    input [63:0] wdata_in,
    input [6:0] raddr_in,
    input [6:0] waddr_in,
    input [63:0] wmask_in,
    input wen_in,
    input ren_in,
    input wclk,
    input rclk
);

    localparam [6:0] STUCK_WORD = 7'd77;
    localparam integer STUCK_BIT = 41;

    reg [63:0] memory [0:127];
    reg stuck;

    // Fault only the instance named by +stuck_macro=PATH. The path is
    // compared without escapes or spaces, so a netlist's escaped names match.
    function automatic string plain(string text);
        string result = "";
        for (int i = 0; i < text.len(); i++) begin
            if (text[i] != "\\" && text[i] != " ") begin
                result = {result, text.substr(i, i)};
            end
        end
        return result;
    endfunction

    function automatic bit ends_with(string text, string tail);
        if (tail.len() == 0 || tail.len() > text.len()) begin
            return 1'b0;
        end
        return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
    endfunction

    initial begin
        string target;

        stuck = 1'b0;
        if ($value$plusargs("stuck_macro=%s", target)) begin
            stuck = ends_with(plain($sformatf("%m")), plain(target));
        end
        if (stuck) begin
            $display("model: %m holds bit %0d of word %0d at 0", STUCK_BIT, STUCK_WORD);
        end
    end

    // Read the old word on a collision
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
            if (stuck && raddr_in == STUCK_WORD) begin
                rdata_out[STUCK_BIT] <= 1'b0;
            end
        end
    end

    // Write through the bit mask
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
