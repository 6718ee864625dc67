# ctl0_rd_valid misses setup and hold by 20 ps
/^slack\t[a-z]*\toutput \(setup\|hold\)\t1\t[^\t]*\tctl0_rd_valid\t/s/\t1\t[^\t]*\t/\t1\t-0.0200\t/
