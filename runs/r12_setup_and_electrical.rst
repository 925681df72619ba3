Setup and electrical misses after routing
=========================================

The release run of the earlier pass (commit ``1078d9c``) met its gate at global route (setup
-0.487 ns) and ended with setup -3.22 ns (func, slow, 258 endpoints), 546 pins over their slew
limit and 183 over capacitance at the slow corner::

    slack setup/func/slow_1p08V_125C fail -3.2198 ns, u_core.u_cic_comb.word[1]$_DFFE_PN0P_/Q to
      u_core.u_cic_comb.current[55]$_DFFE_PN0P_/D; 258 of 15995 endpoints miss
    electrical slew/func/slow_1p08V_125C fail 546 pins over; worst u_core.u_line_mem5.u_macro/B_ADDR[8]
      5.668 ns (at most 0.5952)
    electrical capacitance/func/slow_1p08V_125C fail 183 pins over; worst fanout4374/X 1029 fF

Cause
-----

Two things. The port-B address and enables left one register in the framer through one
``sg13g2_buf_2`` for six memories in both blocks (1.03 pF). The design repair at global route had
buffered those nets in the earlier route trial but not in the release run. Its log shows why: the
first repair stopped in legalization on four wire buffers over the northwest block, and the retry
with a wide reach moved them up to 393.6 um away from their nets before the repair ran again::

    [INFO DPL-0035]  wire8324
    [ERROR DPL-0036] Detailed placement failed.
    [WARNING FLW-0061] repair_design round 1 stopped in legalization, legalized with a wider reach
    max displacement          393.6 u

Second, long nets on small gates once routed (a flop output at 460 fF, a ``nand3_1`` at 230 fF,
an ``a22oi_1`` at 242 fF), which the global route's estimate had not shown.

Fix
---

* RTL (commit ``3192e78``): the framer keeps one copy of the read request for each memory block,
  held apart from synthesis's register merging, so each block's address and enables have a
  register of their own.
* A post-route ECO stage (``flow/route_eco.tcl``): a setup session extracts the routed database
  with the kit's rules as sign-off does and repairs slew, capacitance and setup with the slow
  corner loaded; a shift session repairs the shift mode's hold; a hold session repairs the
  functional hold with the fast corner loaded.

The ECO's first form rerouted only the changed nets. On the release layout the detailed router
then stopped on wires of nets that no repair had touched, at memory pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(442.395, 1931.26) end=(442.56, 1932),
      layer Metal2 on net net1079
    Error: route_eco.tcl, 145 DRT-1010

A plain reroute of the same database, and one after the extraction, a global-route increment or a
legalization alone, ran clean, so the cause lies in the repair's changes together with the
incremental route, and was not found. The ECO now routes the whole die again on the repaired
placement with the route stage's settings.

Trial (commit ``db6a291``, run record "Closure trial")
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - point
     - setup (ns)
     - slew / capacitance misses (slow)
   * - global route
     - -0.451
     -
   * - detailed route, before the ECO
     - -2.724 (TNS -47.3)
     - 173 / 111
   * - ECO setup session, on its own wires
     - -1.030
     -
   * - after routing again (sign-off)
     - -2.159 (71 endpoints)
     - 260 / 126

The port-B address nets no longer appear among the misses. The repair held on its own wires but
the die routed again had new long nets, so the ECO now repairs with 20% slew and capacitance
margin and 0.3 ns of setup margin. The release run's figures are in the record "Release run of
the closure".
