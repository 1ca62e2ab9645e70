/^    \/\/ Copy read and return pin registers$/i\
    // One stage more ahead of the copy read pins\
    reg [3:0] late_copy_valid;\
    reg [51:0] late_copy_ptr;\
    reg [47:0] late_copy_num;\
    reg [31:0] late_copy_cell;\
\
    always @(posedge clk) begin\
        if (!rst_n) begin\
            late_copy_valid <= 4'd0;\
        end else begin\
            late_copy_valid <= bank_copy_valid;\
        end\
        late_copy_ptr <= bank_copy_ptr;\
        late_copy_num <= bank_copy_num;\
        late_copy_cell <= bank_copy_cell;\
    end\

s/^\( *copy_valid <= \)bank_copy_valid;$/\1late_copy_valid;/
s/^\( *copy_ptr <= \)bank_copy_ptr;$/\1late_copy_ptr;/
s/^\( *copy_num <= \)bank_copy_num;$/\1late_copy_num;/
s/^\( *copy_cell <= \)bank_copy_cell;$/\1late_copy_cell;/
