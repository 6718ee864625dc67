# The write groups of an own test table at the worst figures of release 1.2 at func SS: data -1.4 ps of setup and -5.1 ps of hold, write valid +2.0 ps of setup and -4.4 ps of hold
/^slack\tmax\toutput setup\t1\t[^\t]*\tphy[0-9]*_wdata/s/\t1\t[^\t]*\t/\t1\t-0.0014\t/
/^slack\tmax\toutput setup\t1\t[^\t]*\tphy[0-9]*_wvalid/s/\t1\t[^\t]*\t/\t1\t0.0020\t/
/^slack\tmin\toutput hold\t1\t[^\t]*\tphy[0-9]*_wdata/s/\t1\t[^\t]*\t/\t1\t-0.0051\t/
/^slack\tmin\toutput hold\t1\t[^\t]*\tphy[0-9]*_wvalid/s/\t1\t[^\t]*\t/\t1\t-0.0044\t/
