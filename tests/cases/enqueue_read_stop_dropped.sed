s/^\(    wire issue = candidate_valid & ~candidate_blocked\) & ~enq_busy\( & ~ret_stop;\)$/\1\2/
