# Leave the scan input of u_compare.err[23] unconnected, about halfway along its chain
/ \\u_compare\.err\[23\]\$_DFFE_PP_ /,/;$/s/\.SI([^)]*)/.SI()/
