Top: an ECO stage on the routed top and the third whole sign-off run
====================================================================

The second whole sign-off run (``top_signoff_2``, layout of 392b91e) failed
on the port skew of the ``recon_out_`` port registers, and the project's flat
timing missed setup on the ``recon_in_`` inputs. Both come from the
through-bus stages. The routed design of 392b91e is kept, and a new ECO
stage (``flow/me/7_eco.tcl``) changes it in place and reroutes only the
changed nets. All flow runs are on 4 threads; the RTL is the frozen RTL of
3898f48.

.. image:: img/me_routed_s3.png
   :width: 600

Causes and fixes
----------------

Port skew. Three delay buffers on the second stage's clock gate put its 512
registers 47.6 ps after the mean arrival at SS (limit 35.45 ps). The ECO
stage takes one of them off. The gate's enable, which crosses 450 um from
the first stage, goes from +43.0 to +23.6 ps in the flow.

Flat timing. The flat netlist's mean clock arrival includes the tiles'
registers and lies later than the spine's, so the ``recon_in_`` paths, whose
input budget counts from it, have less setup there (-8.8 ps). Each of these
paths carried nine or ten hold buffers from the tree stage's repair and had
46 ps or more of hold at FF once routed. The ECO stage takes off the buffers
that the fast corner can spare, the longest first, down to 20 ps of hold on
each path: 1,200 buffers. ``recon_in_`` goes from +0.9 to +42.7 ps in the
flow, with its hold at FF at +28.8 ps.

Tried and dropped:

- The same gate change at the tree stage (``ME_THROUGH_GATE_DELAYS`` two and
  two, build ``me_t1``): the repairs after it routed the top at -8.71 ps
  (``u_wincache.u_fill.fill_data_q[122]``), and ``recon_in_`` stayed at
  -1.4 ps, since the input paths' hold repair took the added clock delay back.
- A second delay buffer on the first stage's gate in the ECO stage (commit
  aad0380): the flow read ``recon_in_`` at +21.1 ps, but a sign-off run of
  ``slack,electrical,clocks`` put the ``recon_in_`` port registers 51.1 ps
  after the mean arrival at SS (44.4 at TT, 41.5 at FF)::

      fail port_skew/func/SS/clk: 0.051096 ns (at most 0.03545), u_through_west.out_data[293]$_DFF_P_/CLK at 0.48, mean 0.4289; 512 of 1731 port registers over

Flow figures
------------

==========================================  ============  ============
Flow's timing (ps), SS setup, FF hold       392b91e       81253d1
==========================================  ============  ============
routed setup                                +0.94         +2.43
routed hold                                 +5.09         +4.76
``recon_in_`` setup                         +0.9          +42.7
through-bus middle segment setup            +43.0         +23.7
``recon_out_`` setup                        +66.5         +88.1
design area (um2)                           181,075       180,967
==========================================  ============  ============

The ECO stage ran in 76 s: 1,200 buffers removed, one delay buffer removed,
no global-route overflow in the session, no router violations and no
markers left. The worst hold at FF, +4.76 ps, is a scan path from a second
stage register to the merge (``u_merge.merge_l0_col[27]``), whose launch is
now one buffer earlier.

Sign-off
--------

The tile's whole run (``top_signoff_2``, SIGNOFF PASS) stands: its layout and
the bench are unchanged.

The top's whole run on the layout of 81253d1, with the tile's run beside it,
took 2 h 41 min on 8 threads, with the landing checks and the project's own
checks beside it for part of the time::

    PASS  lock, rebuilt, size, structure, design, bench, equiv, crossings, coverage, gatesim, rtl, mutants
    PASS  placement, parasitics, electrical (13 of 13), slack (36 of 36), corners, lvs, grid, drc, macros, power
    FAIL  clocks       16 of 17 items passed
            fail pending/port_skew/*: nothing fails under the pending row divot_me:clocks:port_skew/*: remove the row
    PASS  constrained, exceptions, sdc, routing, levels, goals, record
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 6.3643 % (at most 1.5), 44.5 mV at u_tile4 (86.4, 61.336) [open: tool: ...]
            fail drop/VSS: 6.7437 % (at most 1.5), 47.2 mV at u_tile7 (635.904, 61.72) [open: tool: ...]
    SIGNOFF FAIL divot_me (not signed off): 29 passed; failed: clocks; open: ir; not applicable: frozen, antenna, faults

Slack at sign-off, from the run's timing reports (ps; func setup at TT and FF
corrected from +157.5 and +203.7, which the run's report does not hold, in
``top_signoff_4``):

=========  ===========  ==========  ==========
Mode       Corner       Setup       Hold
=========  ===========  ==========  ==========
func       SS           +17.8       +12.7
func       TT           +158.6      +8.9
func       FF           +209.8      +3.4
shift      SS           +322.9      +12.7
shift      TT           +459.5      +8.9
shift      FF           +532.9      +3.4
=========  ===========  ==========  ==========

Every port skew item passes. The worst ``clk`` port registers are now the
first stage's, which the ECO did not touch::

    port_skew/func/SS/clk pass 0.030797 ns (at most 0.03545), u_through_west.out_data[293]$_DFF_P_/CLK at 0.4585, mean 0.4277; 0 of 1731 port registers over
    port_skew/func/TT/clk pass 0.028813 ns ...
    port_skew/func/FF/clk pass 0.028512 ns ...

``clocks`` fails only because ``signoff/pending`` still listed the port skew
when the run started; the row is removed. The worst hold, +3.4 ps at FF, is
the scan path from ``u_through_east.out_data[274]`` to
``u_merge.merge_l0_col[27]``. Power is 563.69 mW at TT (564.53 before), clock
skew 63.3 ps.

``ir`` was run again and reads as before: the solver places each tile's whole
current on one node of its M6 supply pin. The two rows stay in
``signoff/pending`` as a fault of the command, and ``check-ir`` below stands
in for it.

The project's own checks
------------------------

All ran through ``make`` targets of ``checks/checks.mk`` on the layout of
81253d1 and this run's netlist, parasitics and power::

    PASS scan shift      top: 17 chains, 8,943 bits compared, 0 failing; tile: 8 chains, 0 failing
    PASS reset           divot_tile 284 samples, divot_me 351 samples, no control output unknown
    PASS slvt            divot_tile 18.13%, divot_me 17.25% (at most 32%)
    PASS utilization     tile 60.45%, widest channel 10.368 um
    PASS clock           clk: 74,551 pins, insertion 511.6 ps, skew 89.6 ps (limits 650 and 120 ps)
    PASS flat func SS    setup +17.8 ps (u_through_east.u_data_gate.u_icg), hold +12.7 ps, TNS 0
    PASS flat func FF    setup +176.8 ps, hold +3.4 ps
    PASS flat shift SS   setup +322.9 ps, hold +12.7 ps
    PASS flat shift FF   setup +532.9 ps, hold +3.4 ps
    PASS ir VDD          1.267% at a tile's current sink (at most 1.5%)
    PASS ir VSS          1.221%

Flat timing now passes in both modes at both corners. Its worst setup path is
the second stage's gate enable, and ``recon_in_`` reads +33.2 ps there.

The landing checks passed 17 of 17 on a clean clone of 81253d1 in 27 minutes
(``.ci/run`` with an empty HOME), beside this run.

Not run on this layout: the rev B ECO and its sign-off, which have not
started. ``runs/signoff.csv`` still holds the figures of ``top_signoff_2``,
since this run was made without ``--record``; its ``record`` check compares
against them.
