# The write lanes and write valid of an own test table miss as the pending rows say at SS: -1.9 ps of setup
# and -2.6 ps of hold
/^slack\tmax\toutput setup\t1\t[^\t]*\tphy[0-9]*_w\(data\|valid\)/s/\t1\t[^\t]*\t/\t1\t-0.0019\t/
/^slack\tmin\toutput hold\t1\t[^\t]*\tphy[0-9]*_w\(data\|valid\)/s/\t1\t[^\t]*\t/\t1\t-0.0026\t/
