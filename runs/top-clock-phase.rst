Top clock tree and the clk_core phase
====================================

Release 1.2 judges the clk_core phase at every sink, top and lanes, against 3.6 ns at the slow and fast corners, and shares the 36 ps below the 3.636 ns half period of clk_wide out as 6 ps to the probe, 10 ps for the top's tree and 20 ps for the lane's.
The skew check (``make check-clock-skew``) now reads the late rise and fall delays from the clock port at every sink of the flat block and fails any phase under 3.6 ns.

On the databases of release 1.1 it failed as it should:

.. code-block:: text

    wide slow_1p08V_125C, half period 3.636 ns:
      port     fall after rise   31.3 to   48.5 ps, shortest phase 3.588 ns
      top      fall after rise   31.2 to   99.7 ps, shortest phase 3.537 ns
      u_lane0  fall after rise   77.5 to  115.9 ps, shortest phase 3.520 ns
      shortest of all: 3.519 ns  u_lane3/u_acc0/u_macro/A_CLK
    FAIL clk_core insertion, skew and phase: 2 misses

The lanes lost most of it inside their own tree (run record Lane area and clock tree), and the top's registers lost up to 100 ps in the top's tree.

Where the top's tree lost its share
-----------------------------------

The top's CTS step was run again on the placed top of 1.1 with each change, and the phase read at every sink in sessions of one corner with the flow's wire estimate (``flow/top/clock_phase_report.tcl``).
Per cell, from the timing of the stages:

- the sg13g2_buf_2 of the balance chains delay the fall 5.2 ps more than the rise, and the north chain of sixteen took 84 ps
- each level of sg13g2_buf_16 below the taps adds 3 to 8 ps, and sg13g2_buf_8 about 3.7 ps
- the trunk's buf_16 go the other way, 1 to 5 ps each

The balance now puts pairs of identical sg13g2_inv_2 in front of the north tap and the channel driver, and the taps' subtrees use buf_8.
The post-route rebalance takes delay inverters out two at a time.

.. list-table:: Top tree's share of the phase (fall after rise less the probe's), placed top of 1.1, ps
   :header-rows: 1

   * - corner
     - tree
     - lane pins
     - port registers
     - other top registers
   * - slow
     - 1.1 (buf_2 chains, buf_16 subtrees)
     - -9.6 to -9.4
     - +29.2 to +44.1
     - +29.2 to +95.9
   * - slow
     - inverter pairs, buf_8 subtrees
     - -10.0 to -9.6
     - +0.4 to +17.8
     - +0.3 to +17.9
   * - fast
     - 1.1
     - -0.9
     - +15.4 to +20.8
     - +15.4 to +40.5
   * - fast
     - inverter pairs, buf_8 subtrees
     - -1.1 to -1.0
     - +4.5 to +10.5
     - +4.3 to +10.5

The balance needed 21 and 6 pairs against 16 and 5 buf_2, with margins to the lanes' window of 0.048 and 0.094 ns (0.013 and 0.085 ns before), and the tree shrank from 11,304 to about 6,540 um².
The top's share still misses its 10 ps at the slow corner by about 8 ps at the registers.
A trunk of inverters in place of the buf_16 spine and lane feeds was tried and put back: the lane pins then spread from 1.216 to 1.487 ns, and the cause was not found.
The top's registers then lose about 21 ps with the probe, within the whole budget of 36 ps that the skew check judges.

Not checked here: routing and extraction, the typical corner, and clk_axi's own phase.

Top of release 1.2
------------------

``make top-clock-phase`` on the top of record of the clean run of commit a47334e, with sign-off's extraction:

.. code-block:: text

    clk_core phase at slow, mode wide
      group            pins  from port min/mean/max ps   top tree min/mean/max ps    rise arrival min..max ns
      probe               1     +0.2                       +0.0                     0.636
      lanes               4    -16.0   -15.1   -14.4       -16.1   -15.3   -14.6     1.435..1.562
      u_spectral_port   261    -16.6    -3.7    +9.4       -16.8    -3.8    +9.2     3.396..3.635
      other             513    -16.5    +1.9   +12.5       -16.7    +1.7   +12.4     3.326..3.641
    FAIL clk_core phase: 341 sinks off by more than 10.0 ps in the top's tree or inverted (slow)
    clk_core phase at fast, mode wide
      lanes               4     +0.4    +0.9    +1.4        -0.6    -0.1    +0.4     0.625..0.704
      u_spectral_port   261     +0.3    +4.9    +9.3        -0.7    +3.9    +8.4     1.570..1.685
      other             513     +0.3    +7.3   +12.0        -0.6    +6.3   +11.0     1.470..1.685
    FAIL clk_core phase: 93 sinks off by more than 10.0 ps in the top's tree or inverted (fast)

At slow the share now has both signs: the lane pins are at -14.6 to -16.1 ps and the top's registers at -16.8 to +12.4 ps.
It misses its 10 ps, while the phase at every sink, which the skew check judges, stays at 3.617 ns or more at slow and 3.624 ns or more at fast.
