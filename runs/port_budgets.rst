Port budgets from release 1.1 to 1.2
====================================

The top's transmit ports (``tx_*``, 380 ps output budget) read +101.4 ps at
sign-off in run release-1.1 and +239.3 ps in run release-1.2, with the same
constraints. The receive ports (``rx_*``, 380 ps input budget) went from
+76.2 ps to +130.5 ps. The layouts are those of runs top-16 and top-26. This
record finds where the 137 ps came from.

How the budget is counted
-------------------------

Every port budget counts from the mean clock arrival at the top's own
registers (Kankan-FRL specification, Port budgets). Sign-off and the flat
timing script take that mean at its late arrival for a maximum delay, so the
transmit setup slack is::

   slack = 943 - 28 - 380 + (reference, late) - (edge register clock, late) - (clock pin to port)

and the receive setup slack is the same 535 ps, plus the edge register's early
clock less the late reference, less the path from the pin to the register and
its setup time. A shift of the reference against the edge registers moves the
two sides by equal amounts in opposite directions.

How it ran
----------

Both releases were timed again with the project's flat timing script, on the
netlists and parasitics of each release run's sign-off, in the functional mode
at SS, from the working checkout (the router is ``ROUTER`` of
``tools/tools.mk``)::

   LEVEL=kankan_frl MODE=func CORNER=SS THREADS=1 \
   SIGNOFF_DIR=<release run>/build/signoff REPORT_DIR=<scratch>/kankan_frl.func.SS \
   <router> scripts/flat_timing.tcl

Each session then reported the worst port paths with their clocks expanded,
and every ``tx_*`` and ``rx_*`` bit's clock arrival, data path and hold cells.
A third session per release and corner (SS and FF) read the same databases
and the constraints with their reference pins kept, as the router reads them
in the flow. These added reports are not part of the repository.

What the paths show
-------------------

The re-timed figures agree with sign-off within 1.3 ps. The worst transmit
path of release 1.1, from the clock pin of its edge register::

      2.1  653.8 ^ u_tx_edge4.q[28]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     96.2  749.9 ^ u_tx_edge4.q[28]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     19.6  769.6 v _078918_/Y (INVx1_ASAP7_75t_R)
     31.3  800.9 v output628/Y (BUFx3_ASAP7_75t_R)
     29.6  830.4 v hold65405/Y (BUFx2_ASAP7_75t_R)
     28.4  858.8 v hold65406/Y (BUFx2_ASAP7_75t_R)
     28.1  886.9 v hold65407/Y (BUFx2_ASAP7_75t_R)
     27.9  914.9 v hold65408/Y (BUFx2_ASAP7_75t_R)
     55.2  970.0 v hold65409/Y (BUFx2_ASAP7_75t_R)
     56.0 1026.0 v hold69838/Y (BUFx2_ASAP7_75t_R)
     52.0 1078.0 v hold69839/Y (BUFx2_ASAP7_75t_R)
      4.9 1083.0 v tx_lane4_data[26] (out)
          1083.0   data arrival time

    943.0  943.0   clock clk_core (rise edge)
    -28.0  915.0   clock uncertainty
    270.2 1185.2   output external delay
          1185.2   data required time
         -1083.0   data arrival time
           102.3   slack (MET)

and of release 1.2::

      2.9  476.5 ^ u_tx_edge7.q[9]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    102.5  579.0 v u_tx_edge7.q[9]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     22.7  601.7 ^ _076671_/Y (INVx1_ASAP7_75t_R)
     56.9  658.7 ^ output757/Y (HB2xp67_ASAP7_75t_R)
     51.3  709.9 ^ hold44982/Y (HB1xp67_ASAP7_75t_R)
     61.1  771.1 ^ hold39324/Y (BUFx2_ASAP7_75t_R)
      4.8  775.8 ^ tx_lane7_data[7] (out)
           775.8   data arrival time

    943.0  943.0   clock clk_core (rise edge)
    -28.0  915.0   clock uncertainty
    100.1 1015.1   output external delay
          1015.1   data required time
          -775.8   data arrival time
           239.3   slack (MET)

The output external delay is 380 ps less the reference, which is the late mean
of the top's own flip-flops: 650.2 ps in release 1.1 and 480.1 ps in 1.2
(midway means 607.0 and 446.8 ps).

============================== ===================== ===================== ===================== =====================
Figure (ps, SS)                transmit, 1.1         transmit, 1.2         receive, 1.1          receive, 1.2
============================== ===================== ===================== ===================== =====================
worst port                     ``tx_lane4_data[26]`` ``tx_lane7_data[7]``  ``rx_lane0_data[0]``  ``rx_lane0_data[4]``
clock at the edge register     653.8 (late)          476.5 (late)          552.3 (early)         402.2 (early)
reference (late mean)          650.2                 480.1                 650.2                 480.1
data arrival                   1,083.0               775.8                 1,369.1               1,163.7
required time                  1,185.2               1,015.1               1,444.1               1,294.1
slack, flat timing             +102.3                +239.3                +74.9                 +130.4
slack, sign-off                +101.4                +239.3                +76.2                 +130.5
clock against the reference    -3.6                  +3.6                  -97.9                 -77.9
edge register and pin path     429.2                 299.3                 338.9                 303.6
hold cells in that path        7 (277.2)             2 (112.4)             4 (226.8)             3 (182.7)
============================== ===================== ===================== ===================== =====================

The path from the edge register to the pin runs from the register's clock pin
(clock to output included) on the transmit side and from the pin to the
register's data input on the receive side. "Clock against the reference" is
the term that adds to the slack.

The clocks moved together. The edge registers' late arrival fell by 177 ps and
the reference by 170 ps, because the band's port registers moved to the stock
tree and both trees were built from LVT buffers (run record Closing the top's
band). On the worst transmit path the register's place against the reference
changed by 7.2 ps, and over all 304 transmit bits the register stays between
32.7 ps before and 9.9 ps after the reference in release 1.1, and between 24.7
ps before and 7.6 ps after it in 1.2.

The gain is in the data path. The worst transmit path of release 1.1 ran
through seven hold buffers (277.2 ps) between the edge register and the pin,
and that of release 1.2 through two (112.4 ps), with the port buffer now an
``HB2xp67`` delay cell. Over all 304 transmit bits the hold cells fell from
1,018 on 265 paths to 229 on 111 paths, and the median transmit slack rose
from +247.2 ps to +332.4 ps. The worst path's 129.9 ps shorter data path and
the 7.2 ps of clock make the 137 ps.

Verdict
-------

The +239.3 ps is a true margin in the budget's own terms and not an artefact of
its reference. The edge registers launch within a few picoseconds of the
reference in both releases, and the change is hold padding that release 1.2's
layout no longer carries. The receive side agrees. A moved reference would
have cost the receive ports what it gave the transmit ports, but both rose.
The receive ports gained 55.5 ps. Of that, 35.3 ps came from one hold cell
fewer on the worst path and 0.2 ps from setup time. The other 20.0 ps came
from the spread between the reference's late and early means, which shrank
from 86.4 to 66.6 ps with the shorter tree. The receive check pays that
spread, because its register is taken early against a late reference, and the
transmit check does not.

Note that the late reference is itself generous to an output. Counted from
the midway mean, the transmit ports would read +206.0 ps in release 1.2 and
+59.1 ps in 1.1. Either way the 380 ps budget holds only if the chip aligns the
transmit PHY's clock with the top's mean arrival, as the integration notes
assume (Kankan-FRL integration notes, Port budgets).

Sign-off's own worst transmit endpoint reads +239.3 ps (``tx_lane7_data[7]``,
the same path). Its worst output in the functional mode, +237.0 ps, is
``scan_out[2]``, not a transmit port.

The flow's own view
-------------------

The router times an output's reference register at its early arrival for
setup and at its late arrival for hold, the opposite of sign-off. With the
reference pins kept, it reads the transmit setup at SS as +12.7 ps in release
1.1 and +169.0 ps in 1.2, and the transmit hold at FF as +53.7 ps and
+29.4 ps, where sign-off reads +85.0 ps and +64.2 ps. Its repair therefore sees
the transmit outputs as shorter of hold than sign-off does. The seven hold
buffers of the worst release 1.1 path are absent from that layout's clock tree
stage and present after routing, so they came from the route stage's hold
repair. Release 1.2's hold repair changed in runs top-17 and top-20 (no
repair at the clock tree stage, HB delay cells, margins of 5 and 10 ps).
Transmit hold at FF stays met at sign-off (+64.2 ps in release 1.2).

What was not checked
--------------------

* Only the functional mode at SS was timed again with the flat timing script,
  and the router's view at SS and FF. The TT corner and the shift mode rest on
  sign-off's reports alone.
* The record does not trace which repair step added each hold cell, nor why
  the repair after global routing found the release 1.1 transmit outputs short
  of hold. No layout was rebuilt.
* The alignment of the PHY's clock with the top's mean arrival is the
  integration's to hold and is not timed here.
