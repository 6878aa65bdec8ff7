Clock-path slew of the repaired RTL's tree, runs c18 to c21
==========================================================

The layout of the repaired RTL (run ``c17``, record *Layout and sign-off of
the repaired RTL, run c17*) failed the project's clock report: 14 input pins
of two ring-tree nets, each driven by a ``buf_16`` in the middle of about
1,850 um of wire, read 0.157 to 0.203 ns at the slow corner against the
150 ps clock-path limit. This record gives the calibration behind the mend,
the tree it builds on ``c17``'s placement, and the runs that took the flow
with it towards sign-off, with trials ``t6`` and ``t7``. None of them reached
a signed-off layout in this record.

The RTL, the constraints and the placement are those of ``c17`` throughout:
synthesis and every placement stage of runs ``c18`` and ``c19`` gave the same
database checksums as ``c17`` (``3_3_place_gp`` b35dfa35e136,
``3_4_place_resized`` 1aabdf429cd3, ``3_5_place_dp`` fe942947c752).

The model against the routed tree
---------------------------------

The tree script sizes every local stage with a linear buffer model fitted to
the slow Liberty tables (flow/scripts/clock_tree.tcl, *Wire and buffer
models*) and a wire load of 0.2 fF/um, and keeps the modelled slew under
0.12 ns. Where no size met that bound it fell back to ``buf_16`` without a
word, and the spine and ring nets, always ``buf_16``, were never checked.
Read against ``c17``'s routed database and its slow-corner extraction, for
each tree net (wire taken as the pins' rectilinear spanning tree)::

   net driver       size  loads  tree (um)  model (ns)  routed worst pin (ns)
   clock_tree_2650   16     6      2,273      0.205       0.203
   clock_tree_2641   16     8      1,320      0.156       0.185
   clock_tree_2600   16     2      1,169      0.124       0.131
   clock_tree_2661    8     2        789      0.144       0.142
   clock_tree_2670   16     2        916      0.100       0.130

No other tree net of ``c17`` read over 0.141 ns. Long nets read up to 0.03 ns
more than the model, so a bound of 0.12 ns by the model keeps them under
0.150 ns.

The mend in the tree build (commit 9055763)
-------------------------------------------

Every ``buf_16`` net whose modelled slew is over ``SPR_CLOCK_SPLIT_SLEW``
(0.12 ns) has its loads split by place among copies of its driver beside it
on the same input, in as few groups as keep each within the bound, from the
leaves up. No branch gains a stage, and the net above gains only pins. On
``c17``'s placement the tree stage reports::

   clock_tree: clock_tree_net_3939 split in 2, 0.120 ns by the model, then 0.080 0.075
   clock_tree: clock_tree_net_3054 split in 2, 0.125 ns by the model, then 0.085 0.066
   clock_tree: clock_tree_net_2650 split in 3, 0.206 ns by the model, then 0.106 0.119 0.108
   clock_tree: clock_tree_net_2641 split in 2, 0.179 ns by the model, then 0.113 0.099
   clock_tree: clock_tree_net_2600 split in 3, 0.133 ns by the model, then 0.103 0.047 0.048
   clock_tree: 7 driver copies for long nets

With the flow's placement estimate (flow/scripts/set_rc.tcl) the worst tree
pin at the slow corner falls from 0.208 ns (``c17``'s tree) to 0.144 ns.

Runs
----

``c18``
   One ``make signoff`` of a clean clone of 9055763 with an empty build
   folder. It was identical to ``c19`` up to the input of the ECO's second
   round (same database checksums and the same ECO figures), and was stopped
   there, since it has no mend for the spine pins that the second round found.

``c19``
   One ``make signoff`` of a clean clone of 3658141 (the tree mend and the
   ECO's split of a ``buf_16`` driver, next section) with an empty build
   folder, run beside ``c18``. Global routing again needed its extra
   iterations and dropped the wide rule from two tree nets
   (``clock_tree_net_3487``, ``clock_tree_net_1733``) with 0 overflow;
   detailed routing ended with 0 violations. On the routed database before
   the ECO, read as the clock report loads a corner, the worst ring-tree
   pin reads 0.128 ns (``clock_tree_2650``'s net, now one of three) and the
   worst pin of a net that a tree buffer drives 0.146 ns (a ``buf_2`` net,
   which the ECO's own reading counts as two pins over 150 ps). The ECO's
   first round input, against ``c17``'s::

      c19  setup -0.374 ns, TNS -1.286 ns, hold +0.012 ns, tree pins over 150 ps at slow: 2
      c17  setup -0.686 ns, TNS -3.49 ns,  hold +0.010 ns, tree pins over 150 ps at slow: 16

   The second round's input read setup -0.060 ns (TNS -0.130), hold
   -0.050 ns (shift, fast) and four tree pins over 150 ps at slow and two
   at typical, on three spine nets that the first round had not touched.
   Each ECO round ends by routing every clock net of the wide rule again, and
   that routing made ``clock_tree_net_2671``'s 665 um wire of 12 resistance
   segments (474 ohm, 0.104 pF) into one of 32 (1,092 ohm, 0.114 pF): its
   worst pin went from 0.099 to 0.174 ns, and the two spine nets after it
   from 0.097 and 0.113 to 0.156 and 0.146 ns. The ECO split their three
   ``buf_16`` drivers. Its shift fast hold repair then put six hold buffers
   at north ports above the blue even memory, one 250 um from the nearest
   row, legalization failed (DPL-0036), and ``make signoff`` stopped after
   114 minutes with every later check unable to read a database.

``c20``
   ``make signoff`` again in ``c19``'s build folder at 08204d9, whose ECO
   retried legalization with every cell free. The stages up to the routed
   database were ``c19``'s, unchanged; the ECO repeated ``c19``'s rounds
   exactly and failed in the same step, with every cell free too, after 31
   minutes. The retry was removed.

``t6``
   A trial, not a flow run: ``c20``'s ECO continued by hand from its failing
   step with the ECO of 6116240, which starts a new cell outside the core or
   on a memory at the nearest point beside it. On that step's input the six
   buffers start at the memory's sides and legalization passes (hold
   estimate +0.051 ns). Its third round split two more ``buf_16`` drivers
   on the same spine chain and put a buffer halfway to the ring mux's shift
   input. The fourth round's input, the trial's final database, misses::

      func  slow  setup -0.224 ns (TNS -0.77), hold +0.125 ns, 6 tree pins over 150 ps
      func  fast  hold -0.064 ns, 2 tree pins over
      shift fast  hold -0.082 ns, 2 tree pins over
      typ   4 tree pins over in each mode

   The project's clock report on that database (scripts/clock_report.sh)::

      clock tree pins 22541, worst slew 0.196 ns at clock_tree_3053/A
      clock-path slew limit of clk_core 0.150 ns: 6 pins over
      clock-path slew limit of clk_ring 0.150 ns: 0 pins over
      OVER clk_core skew 0.697 ns against 0.6
      clock_report: 21 over limit

   The six pins are the inputs that ``clock_tree_net_2671`` and the spine
   nets after it feed, and their copies; no ring-tree pin is over.

``c21``
   ``make signoff`` at 6116240 in a copy of ``c19``'s build folder holding the
   stages up to the routed database, which that commit does not change, so
   that the ECO runs from its first round. Its first two rounds gave the
   same figures as ``c19``'s; it was stopped in its second round, since it
   was following ``t6``, whose result was known by then, and could not end
   before this record.

The ECO's split of a largest driver (commit 3658141)
----------------------------------------------------

A ``buf_16`` whose buffer loads read over the ECO's clock-slew target
(0.145 ns) gets a copy beside it on the same input, which takes the half of
its loads on the far side of their middle along the wider axis, and the
driver's old net is routed again. Trial ``t5`` had placed such copies among
their loads, which lengthened the net above past the limit; a copy beside the
driver adds only a pin there. On ``c17``'s routed database one func slow
repair step split ``clock_tree_2641`` and ``clock_tree_2650`` this way (a
check of the step, not followed by routing), and in ``c19``'s second round it
split ``clock_tree_2671`` (one of two loads), ``clock_tree_2945`` (one of
two) and ``clock_tree_3053`` (three of five).

Where the slew comes from now
-----------------------------

The tree build's split holds: the routed ring tree reads at most 0.128 ns in
``c19`` before the ECO and no ring-tree pin is over in ``t6``. What moves the
spine pins over the limit is the ECO's routing step. It routes every net of
a non-default rule again in each round (flow/scripts/eco.tcl, *Nets to route
again*, kept since run ``g3`` left 55 wide clock nets open), and on this
placement each incremental global route of those nets, among the cells that
the round added, gave some spine nets longer and more resistive paths:
``clock_tree_net_2671`` read 0.099 ns routed by the flow, 0.174 ns after the
first round and 0.194 ns at its input pins after the third. A copy beside
the driver halves a net's pins but not its wire, so the ECO's split did not
keep up.

``t7``
   A trial of the ECO of commit 52796d1, which routes again only the
   wide-rule nets that a repair touched: ``make eco ECO_ROUNDS=1`` in
   ``c19``'s build, one round of repairs on ``c19``'s routed database (as in
   every run above) and the second round's measurement. Its round routed 491
   nets again (825 in ``c19``'s), with 0 violations at the end of detailed
   routing. The second round's input::

      func   slow  setup -0.120 ns (TNS -0.26), hold +0.238 ns, 0 tree pins over 150 ps
      func   fast  hold +0.011 ns, 0 tree pins over
      shift  fast  hold +0.005 ns, 0 tree pins over
      typ    hold +0.083 ns or more, 0 tree pins over

   The project's clock report on that database::

      clk_core                11064      9   5714     1.376     1.903     1.648     0.526   (slow, shift)
      clock tree pins 22532, worst slew 0.142 ns at u_fetch.g_color[2].u_lane.waiting_count[1]$_SDFF_PP0_/CLK
      clock_report: 0 over limit

   Setup still misses by 0.120 ns after one round, which the later rounds
   of the ECO repair; they, sign-off and the project's other scripts were
   not run on this trial. clk_core arrives 0.34 ns earlier than in ``c17``
   (1.719 to 2.236 ns), which suggests that the rerouted spine had also
   slowed ``c17``'s tree; that was not traced further.

What was not run
----------------

No run in this record reached sign-off: the sign-off command and the
project's scripts ran in ``c19`` and ``c20`` only on a missing database, and
failed for that. On ``t6``'s final database only the project's clock report
was run; sign-off and the other scripts were not. The cause of the router's longer path for
``clock_tree_net_2671`` in the ECO's first round was not traced beyond the
extraction. The tree mend's bound was set from ``c17``'s figures alone.
