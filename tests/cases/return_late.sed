/^    \/\/ Copy read and return pin registers$/i\
    // One stage more ahead of the return pins\
    reg [3:0] late_ret_valid;\
    reg [51:0] late_ret_ptr;\
\
    always @(posedge clk) begin\
        if (!rst_n) begin\
            late_ret_valid <= 4'd0;\
        end else begin\
            late_ret_valid <= bank_ret_valid;\
        end\
        late_ret_ptr <= bank_ret_ptr;\
    end\

s/^\( *ret_valid <= \)bank_ret_valid;$/\1late_ret_valid;/
s/^\( *ret_ptr <= \)bank_ret_ptr;$/\1late_ret_ptr;/
