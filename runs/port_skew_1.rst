Port registers at both corners (trials on release_10's top)
===========================================================

Run ``release_10`` (commit ``d4ec063``) failed the top's sign-off on one item of its clocks check:
registers on port paths lay 34.2 ps from their mean at SS and 34.9 ps at FF, against 33.3 ps (5% of
the period). This record gives the cause, read on that run's final top, and the trial layouts that
led to commit ``953d377``. Run ``release_11`` followed on that commit.

The sign-off command on this machine is version 1.6d. Its slack and clocks checks alone (``signoff
run --only slack,clocks``) were run again on release_10's top as it stood: the same figures came out
(write groups -1.614 ps of setup and -2.296 ps of hold at SS under their 'tool:' rows, port skew
34.207 ps at SS and 34.931 ps at FF), so those rows stay as they are.

Cause
-----

The figures below were read with the router's timer on release_10's final top and the sign-off's own
extracted wires, one corner a session, by probes kept outside the repository. Each register's late
clock arrival, derates included, was set against the mean of all 7,729 clock pins of the top's
registers; that mean equals the sign-off's mean of its 4,285 port registers to 0.1 ps, and the worst
offsets came out within 1.3 ps of the sign-off's (33.9 ps at SS and 36.2 ps at FF).

The ECO balances each tap's mean at SS alone, and delays a leaf of a tap's tree only where it runs
early against its own tap. Two groups of leaves stood apart:

- Four leaves of ``clk_north_4`` (26 registers of the sweep sequencer, write-stage 4's read stage
  and the reset pipes, and one SRAM) hang on one branch that a BUFx8 drives from the tap at x = 644
  um to two BUFx16f at x = 692 and 770 um. Their registers came +29 to +33 ps from the mean at SS
  and +14 to +16 ps at FF, the tap's other leaves +5 to +8 ps.
- Three leaves of the packet decoder's tap, ``clk_packet``, stand beside the tap buffer while its
  other eleven lie 50 to 90 um north. Two had taken a delay buffer in the ECO, the third not, and
  they came -9 to -21 ps from the mean at SS and -32 to -38 ps at FF. The tap makes up its latency
  with a chain of delay cells, which speeds up at FF more than the trunk's wires; its far leaves
  too lie 16 to 18 ps ahead at FF.

On that layout, the BUFx8 taken to BUFx12f alone, its wires kept, brought the four late leaves 14 ps
earlier at SS and 6 ps at FF; BUFx16f gained less (its input loads the tap's delay buffer, a BUFx2),
and BUFx24 on the next level lost.

The same late branch holds the latest register of the project's clock-tree check's timed pair
(``u_seq.active[5]``, 123.0 ps against ``gen_stage[0].u_wr_stage.out_data[33]`` at SS).

Trial layouts
-------------

Each trial is the top's ECO and final stages of the working tree on a copy of release_10's build, so
the partition, the top's synthesis and its layout through detailed routing are release_10's. Each
was judged by the sign-off's slack check alone (``signoff run --only slack``) and by the probe above
on the final stage's extracted wires (worst offset from the mean, ps, earliest and latest; the
clocks check itself takes 43 minutes and was left to the release run).

A first try at the new ECO round set a global variable that the ECO's routing rounds share, and its
route took every net of the top as touched (68,243 nets); it was stopped, and the round now runs
inside procedures of its own.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - offsets at SS
     - offsets at FF
     - sign-off slack alone
   * - ``port_trial_1``
     - each leaf measured at SS and FF against the mean; leaves more than 20 ps ahead take a delay
       buffer where SS stays within 20 ps; the late branch's top buffer takes the size that brings
       its registers nearest the mean (BUFx12f), one round
     - -16.5 / +20.8
     - -28.8 / +18.4
     - shift hold at FF -0.15 ps (``ctl1_wr_data[109]`` into write stage 1), else open only under
       the write groups' rows
   * - ``port_trial_2``
     - ``port_trial_1`` with a second round: the decoder's nearest leaf, whose delay buffer gained
       13 ps at SS and 8 ps at FF where 25 ps at SS had been counted, takes another
     - -15.5 / +19.9
     - -23.8 / +18.3
     - shift hold at FF -0.16 ps on the same input
   * - ``port_trial_3``
     - ``port_trial_2``, and a register input still short of the ECO's last hold margin (2 ps) takes
       the drive strength of its scan register with the most hold, under the setup guards (five ends
       took SDFHx4)
     - -15.5 / +19.9
     - -23.8 / +18.3
     - setup +3.2 ps at SS, hold +5.5 ps at FF, shift hold +2.1 ps at FF; open only under the write
       groups' rows (-1.6 / -2.3 ps at SS, as in release_10)

The short input of ``port_trial_1`` and ``port_trial_2`` passes three regular-threshold hold cells
and an AO32x1; the ECO read it at +0.1 and +0.2 ps with 24.9 and 23.2 ps of setup at SS, the
sign-off at -0.15 and -0.16 ps. On ``port_trial_2``'s layout, its register as SDFHx1 in place of SDFHx2 read +2.1 ps
and SDFHx4 +5.0 ps (setup 21.1 and 10.7 ps), a BUFx2 pad at its input +9.8 ps with 1.6 ps of setup
left, and its first hold cell one size slower (HB2xp67 to HB3xp67) +9.6 ps for 43 ps of setup. The
register sizes were taken.

The flow's final report (clk_core setup at SS and hold at FF, ps): ``port_trial_1`` +3.9 and +3.3,
``port_trial_2`` +4.6 and +3.4, ``port_trial_3`` +4.5 and +5.5, with shift hold at FF +2.2 in
``port_trial_3`` (release_10: +3.9, +3.6 and +0.3). The project's clock-tree check on
``port_trial_2``: clk_core 598.4 ps insertion, 37.2 ps late skew and 108.3 ps on a timed pair at SS
(release_10: 613.1, 58.0 and 123.0 ps), 98.7 ps on a pair at FF; it passes.

The tap means that the ECO balances (``tap_registers``) count the SRAMs' clock pins with the
registers, since the timer's ``is_macro`` property is false on the SRAM instances; an SRAM's clock
pin comes about 50 ps after the mean, so a tap with one SRAM among 256 registers reads its mean 0.2
ps late. The new round leaves the SRAMs out; the taps' balance is as it was.
