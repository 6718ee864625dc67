# An output endpoint's slack line with a kind that the table does not know
0,/\toutput setup\t/s/\toutput setup\t/\toutput slack\t/
