Per-lane write and read skew of all 32 groups
=============================================

Written by ``make lane-skew`` (``scripts/lane_skew.tcl``) on the top's final layout after its ECO
(commit ``bda49e4``), both levels' netlists and extracted wires timed flat, one session a corner.
The tables below are its two reports as written; the per-lane figures of every lane stand in
``build/lane_skew/lane_skew_top_<corner>.csv``.

A write lane's offset is the arrival of its data at the top's port less the arrival of its
forwarded clock at its port, from the same TSV clock edge, late against late and early against
early, with the 5% derates; the window is 30 ps either way. A read lane's offset is its data delay
from the port to its capture flop less the strobe's delay to that flop, judged from its group's
mean against 40 ps. The eight partitions are one layout, and against the partition timed alone
the top moves no lane by more than 0.7 ps at SS (``make lane-skew-compare``), so the rows repeat
from one partition to the next.

SS
--

::

    Lane skew of tcal_top at slow, 32 groups
    write: data arrival less forwarded clock arrival at the ports, judged as is
    read: data delay less strobe delay from the ports to the capture flop, judged from the group mean
    
    group         edge  lanes   min_ps   max_ps  mean_ps   spread  worst_lane           worst_ps budget  result
    phy0.write0   late     65     -2.6      4.8      0.1      7.4  phy0_wdata0[52]           4.8     30  PASS
    phy0.write0   early    65     -4.8      2.3     -2.2      7.1  phy0_wdata0[37]          -4.8     30  PASS
    phy0.write1   late     65     -3.4      7.1      1.0     10.5  phy0_wdata1[17]           7.1     30  PASS
    phy0.write1   early    65     -5.5      4.6     -1.4     10.1  phy0_wdata1[62]          -5.5     30  PASS
    phy1.write0   late     65     -2.6      4.8      0.1      7.4  phy1_wdata0[52]           4.8     30  PASS
    phy1.write0   early    65     -4.8      2.3     -2.2      7.1  phy1_wdata0[37]          -4.8     30  PASS
    phy1.write1   late     65     -3.4      7.1      1.0     10.5  phy1_wdata1[17]           7.1     30  PASS
    phy1.write1   early    65     -5.5      4.6     -1.4     10.1  phy1_wdata1[62]          -5.5     30  PASS
    phy2.write0   late     65     -2.6      4.8      0.1      7.4  phy2_wdata0[52]           4.8     30  PASS
    phy2.write0   early    65     -4.8      2.3     -2.2      7.1  phy2_wdata0[37]          -4.8     30  PASS
    phy2.write1   late     65     -3.4      7.1      1.0     10.5  phy2_wdata1[17]           7.1     30  PASS
    phy2.write1   early    65     -5.5      4.6     -1.4     10.1  phy2_wdata1[62]          -5.5     30  PASS
    phy3.write0   late     65     -2.6      4.8      0.1      7.4  phy3_wdata0[52]           4.8     30  PASS
    phy3.write0   early    65     -4.8      2.3     -2.2      7.1  phy3_wdata0[37]          -4.8     30  PASS
    phy3.write1   late     65     -3.4      7.1      1.0     10.5  phy3_wdata1[17]           7.1     30  PASS
    phy3.write1   early    65     -5.5      4.6     -1.4     10.1  phy3_wdata1[62]          -5.5     30  PASS
    phy4.write0   late     65     -2.6      4.8      0.1      7.4  phy4_wdata0[52]           4.8     30  PASS
    phy4.write0   early    65     -4.8      2.3     -2.2      7.1  phy4_wdata0[37]          -4.8     30  PASS
    phy4.write1   late     65     -3.4      7.1      1.0     10.5  phy4_wdata1[17]           7.1     30  PASS
    phy4.write1   early    65     -5.5      4.6     -1.4     10.1  phy4_wdata1[62]          -5.5     30  PASS
    phy5.write0   late     65     -2.6      4.8      0.1      7.4  phy5_wdata0[52]           4.8     30  PASS
    phy5.write0   early    65     -4.8      2.3     -2.2      7.1  phy5_wdata0[37]          -4.8     30  PASS
    phy5.write1   late     65     -3.4      7.1      1.0     10.5  phy5_wdata1[17]           7.1     30  PASS
    phy5.write1   early    65     -5.5      4.6     -1.4     10.1  phy5_wdata1[62]          -5.5     30  PASS
    phy6.write0   late     65     -2.6      4.8      0.1      7.4  phy6_wdata0[52]           4.8     30  PASS
    phy6.write0   early    65     -4.8      2.3     -2.2      7.1  phy6_wdata0[37]          -4.8     30  PASS
    phy6.write1   late     65     -3.4      7.1      1.0     10.5  phy6_wdata1[17]           7.1     30  PASS
    phy6.write1   early    65     -5.5      4.6     -1.4     10.1  phy6_wdata1[62]          -5.5     30  PASS
    phy7.write0   late     65     -2.6      4.8      0.1      7.4  phy7_wdata0[52]           4.8     30  PASS
    phy7.write0   early    65     -4.8      2.3     -2.2      7.1  phy7_wdata0[37]          -4.8     30  PASS
    phy7.write1   late     65     -3.4      7.1      1.0     10.5  phy7_wdata1[17]           7.1     30  PASS
    phy7.write1   early    65     -5.5      4.6     -1.4     10.1  phy7_wdata1[62]          -5.5     30  PASS
    phy0.read0    late    136     98.3    134.1    114.6     35.8  phy0_redge0[25]          19.6     40  PASS
    phy0.read0    early   136     58.3     87.2     73.1     29.0  phy0_redge0[58]         -14.9     40  PASS
    phy0.read1    late    136     59.9     83.8     70.1     23.9  phy0_redge1[18]          13.8     40  PASS
    phy0.read1    early   136     26.8     56.4     40.1     29.6  phy0_redge1[18]          16.3     40  PASS
    phy1.read0    late    136     98.3    134.1    114.6     35.8  phy1_redge0[25]          19.6     40  PASS
    phy1.read0    early   136     58.3     87.2     73.1     29.0  phy1_redge0[58]         -14.9     40  PASS
    phy1.read1    late    136     59.9     83.8     70.1     23.9  phy1_redge1[18]          13.8     40  PASS
    phy1.read1    early   136     26.8     56.4     40.1     29.6  phy1_redge1[18]          16.3     40  PASS
    phy2.read0    late    136     98.3    134.1    114.6     35.8  phy2_redge0[25]          19.6     40  PASS
    phy2.read0    early   136     58.3     87.2     73.1     29.0  phy2_redge0[58]         -14.9     40  PASS
    phy2.read1    late    136     59.9     83.8     70.1     23.9  phy2_redge1[18]          13.8     40  PASS
    phy2.read1    early   136     26.8     56.4     40.1     29.6  phy2_redge1[18]          16.3     40  PASS
    phy3.read0    late    136     98.3    134.1    114.6     35.8  phy3_redge0[25]          19.6     40  PASS
    phy3.read0    early   136     58.3     87.2     73.1     29.0  phy3_redge0[58]         -14.9     40  PASS
    phy3.read1    late    136     59.9     83.8     70.1     23.9  phy3_redge1[18]          13.8     40  PASS
    phy3.read1    early   136     26.8     56.4     40.1     29.6  phy3_redge1[18]          16.3     40  PASS
    phy4.read0    late    136     98.3    134.1    114.6     35.8  phy4_redge0[25]          19.6     40  PASS
    phy4.read0    early   136     58.3     87.2     73.1     29.0  phy4_redge0[58]         -14.9     40  PASS
    phy4.read1    late    136     59.9     83.8     70.1     23.9  phy4_redge1[18]          13.8     40  PASS
    phy4.read1    early   136     26.8     56.4     40.1     29.6  phy4_redge1[18]          16.3     40  PASS
    phy5.read0    late    136     98.3    134.1    114.6     35.8  phy5_redge0[25]          19.6     40  PASS
    phy5.read0    early   136     58.3     87.2     73.1     29.0  phy5_redge0[58]         -14.9     40  PASS
    phy5.read1    late    136     59.9     83.8     70.1     23.9  phy5_redge1[18]          13.8     40  PASS
    phy5.read1    early   136     26.8     56.4     40.1     29.6  phy5_redge1[18]          16.3     40  PASS
    phy6.read0    late    136     98.3    134.1    114.6     35.8  phy6_redge0[25]          19.6     40  PASS
    phy6.read0    early   136     58.3     87.2     73.1     29.0  phy6_redge0[58]         -14.9     40  PASS
    phy6.read1    late    136     59.9     83.8     70.1     23.9  phy6_redge1[18]          13.8     40  PASS
    phy6.read1    early   136     26.8     56.4     40.1     29.6  phy6_redge1[18]          16.3     40  PASS
    phy7.read0    late    136     98.3    134.1    114.6     35.8  phy7_redge0[25]          19.6     40  PASS
    phy7.read0    early   136     58.3     87.2     73.1     29.0  phy7_redge0[58]         -14.9     40  PASS
    phy7.read1    late    136     59.9     83.8     70.1     23.9  phy7_redge1[18]          13.8     40  PASS
    phy7.read1    early   136     26.8     56.4     40.1     29.6  phy7_redge1[18]          16.3     40  PASS
    
    PASS lane skew of tcal_top at slow: 3216 lanes in budget

FF
--

::

    Lane skew of tcal_top at fast, 32 groups
    write: data arrival less forwarded clock arrival at the ports, judged as is
    read: data delay less strobe delay from the ports to the capture flop, judged from the group mean
    
    group         edge  lanes   min_ps   max_ps  mean_ps   spread  worst_lane           worst_ps budget  result
    phy0.write0   late     65     -4.1      0.3     -2.3      4.4  phy0_wdata0[27]          -4.1     30  PASS
    phy0.write0   early    65     -5.5     -1.2     -3.9      4.3  phy0_wdata0[27]          -5.5     30  PASS
    phy0.write1   late     65     -4.1      1.0     -1.9      5.1  phy0_wdata1[43]          -4.1     30  PASS
    phy0.write1   early    65     -5.6     -0.6     -3.5      5.0  phy0_wdata1[30]          -5.6     30  PASS
    phy1.write0   late     65     -4.1      0.3     -2.3      4.4  phy1_wdata0[27]          -4.1     30  PASS
    phy1.write0   early    65     -5.5     -1.2     -3.9      4.3  phy1_wdata0[27]          -5.5     30  PASS
    phy1.write1   late     65     -4.1      1.0     -1.9      5.1  phy1_wdata1[43]          -4.1     30  PASS
    phy1.write1   early    65     -5.6     -0.6     -3.5      5.0  phy1_wdata1[30]          -5.6     30  PASS
    phy2.write0   late     65     -4.1      0.3     -2.3      4.4  phy2_wdata0[27]          -4.1     30  PASS
    phy2.write0   early    65     -5.5     -1.2     -3.9      4.3  phy2_wdata0[27]          -5.5     30  PASS
    phy2.write1   late     65     -4.1      1.0     -1.9      5.1  phy2_wdata1[43]          -4.1     30  PASS
    phy2.write1   early    65     -5.6     -0.6     -3.5      5.0  phy2_wdata1[30]          -5.6     30  PASS
    phy3.write0   late     65     -4.1      0.3     -2.3      4.4  phy3_wdata0[27]          -4.1     30  PASS
    phy3.write0   early    65     -5.5     -1.2     -3.9      4.3  phy3_wdata0[27]          -5.5     30  PASS
    phy3.write1   late     65     -4.1      1.0     -1.9      5.1  phy3_wdata1[43]          -4.1     30  PASS
    phy3.write1   early    65     -5.6     -0.6     -3.5      5.0  phy3_wdata1[30]          -5.6     30  PASS
    phy4.write0   late     65     -4.1      0.3     -2.3      4.4  phy4_wdata0[27]          -4.1     30  PASS
    phy4.write0   early    65     -5.5     -1.2     -3.9      4.3  phy4_wdata0[27]          -5.5     30  PASS
    phy4.write1   late     65     -4.1      1.0     -1.9      5.1  phy4_wdata1[43]          -4.1     30  PASS
    phy4.write1   early    65     -5.6     -0.6     -3.5      5.0  phy4_wdata1[30]          -5.6     30  PASS
    phy5.write0   late     65     -4.1      0.3     -2.3      4.4  phy5_wdata0[27]          -4.1     30  PASS
    phy5.write0   early    65     -5.5     -1.2     -3.9      4.3  phy5_wdata0[27]          -5.5     30  PASS
    phy5.write1   late     65     -4.1      1.0     -1.9      5.1  phy5_wdata1[43]          -4.1     30  PASS
    phy5.write1   early    65     -5.6     -0.6     -3.5      5.0  phy5_wdata1[30]          -5.6     30  PASS
    phy6.write0   late     65     -4.1      0.3     -2.3      4.4  phy6_wdata0[27]          -4.1     30  PASS
    phy6.write0   early    65     -5.5     -1.2     -3.9      4.3  phy6_wdata0[27]          -5.5     30  PASS
    phy6.write1   late     65     -4.1      1.0     -1.9      5.1  phy6_wdata1[43]          -4.1     30  PASS
    phy6.write1   early    65     -5.6     -0.6     -3.5      5.0  phy6_wdata1[30]          -5.6     30  PASS
    phy7.write0   late     65     -4.1      0.3     -2.3      4.4  phy7_wdata0[27]          -4.1     30  PASS
    phy7.write0   early    65     -5.5     -1.2     -3.9      4.3  phy7_wdata0[27]          -5.5     30  PASS
    phy7.write1   late     65     -4.1      1.0     -1.9      5.1  phy7_wdata1[43]          -4.1     30  PASS
    phy7.write1   early    65     -5.6     -0.6     -3.5      5.0  phy7_wdata1[30]          -5.6     30  PASS
    phy0.read0    late    136     14.3     32.5     22.0     18.1  phy0_redge0[25]          10.5     40  PASS
    phy0.read0    early   136     12.5     28.3     19.3     15.9  phy0_redge0[25]           9.1     40  PASS
    phy0.read1    late    136     -3.2      8.4      1.8     11.7  phy0_redge1[18]           6.7     40  PASS
    phy0.read1    early   136     -3.0      7.9      1.5     10.9  phy0_redge1[18]           6.4     40  PASS
    phy1.read0    late    136     14.3     32.5     22.0     18.1  phy1_redge0[25]          10.5     40  PASS
    phy1.read0    early   136     12.5     28.3     19.3     15.9  phy1_redge0[25]           9.1     40  PASS
    phy1.read1    late    136     -3.2      8.4      1.8     11.7  phy1_redge1[18]           6.7     40  PASS
    phy1.read1    early   136     -3.0      7.9      1.5     10.9  phy1_redge1[18]           6.4     40  PASS
    phy2.read0    late    136     14.3     32.5     22.0     18.1  phy2_redge0[25]          10.5     40  PASS
    phy2.read0    early   136     12.5     28.3     19.3     15.9  phy2_redge0[25]           9.1     40  PASS
    phy2.read1    late    136     -3.2      8.4      1.8     11.7  phy2_redge1[18]           6.7     40  PASS
    phy2.read1    early   136     -3.0      7.9      1.5     10.9  phy2_redge1[18]           6.4     40  PASS
    phy3.read0    late    136     14.3     32.5     22.0     18.1  phy3_redge0[25]          10.5     40  PASS
    phy3.read0    early   136     12.5     28.3     19.3     15.9  phy3_redge0[25]           9.1     40  PASS
    phy3.read1    late    136     -3.2      8.4      1.8     11.7  phy3_redge1[18]           6.7     40  PASS
    phy3.read1    early   136     -3.0      7.9      1.5     10.9  phy3_redge1[18]           6.4     40  PASS
    phy4.read0    late    136     14.3     32.5     22.0     18.1  phy4_redge0[25]          10.5     40  PASS
    phy4.read0    early   136     12.5     28.3     19.3     15.9  phy4_redge0[25]           9.1     40  PASS
    phy4.read1    late    136     -3.2      8.4      1.8     11.7  phy4_redge1[18]           6.7     40  PASS
    phy4.read1    early   136     -3.0      7.9      1.5     10.9  phy4_redge1[18]           6.4     40  PASS
    phy5.read0    late    136     14.3     32.5     22.0     18.1  phy5_redge0[25]          10.5     40  PASS
    phy5.read0    early   136     12.5     28.3     19.3     15.9  phy5_redge0[25]           9.1     40  PASS
    phy5.read1    late    136     -3.2      8.4      1.8     11.7  phy5_redge1[18]           6.7     40  PASS
    phy5.read1    early   136     -3.0      7.9      1.5     10.9  phy5_redge1[18]           6.4     40  PASS
    phy6.read0    late    136     14.3     32.5     22.0     18.1  phy6_redge0[25]          10.5     40  PASS
    phy6.read0    early   136     12.5     28.3     19.3     15.9  phy6_redge0[25]           9.1     40  PASS
    phy6.read1    late    136     -3.2      8.4      1.8     11.7  phy6_redge1[18]           6.7     40  PASS
    phy6.read1    early   136     -3.0      7.9      1.5     10.9  phy6_redge1[18]           6.4     40  PASS
    phy7.read0    late    136     14.3     32.5     22.0     18.1  phy7_redge0[25]          10.5     40  PASS
    phy7.read0    early   136     12.5     28.3     19.3     15.9  phy7_redge0[25]           9.1     40  PASS
    phy7.read1    late    136     -3.2      8.4      1.8     11.7  phy7_redge1[18]           6.7     40  PASS
    phy7.read1    early   136     -3.0      7.9      1.5     10.9  phy7_redge1[18]           6.4     40  PASS
    
    PASS lane skew of tcal_top at fast: 3216 lanes in budget
