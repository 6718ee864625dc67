# Tie the clock of u_cmd_queue.mem[6][19] low, which leaves its chain intact for the trace
/ \\u_cmd_queue\.mem\[6\]\[19\]\$_DFFE_PP_ /,/;$/s/\.CLK([^)]*)/.CLK(1'b0)/
