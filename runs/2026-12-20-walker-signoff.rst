Walker sign-off
===============

The first whole sign-off of ``mre_walker``, on the routed layout of the first
routed pass (commit c9fa1b7, RTL of commit b7bb6d5), in both modes at the
slow, typical and fast corners. The first run failed only on pending rows
that no longer matched a failure (equiv, rtl, electrical): the port buffers
and the registered fence handshakes had already cleared them. With those
rows removed the second run, recorded with ``--record``, ended::

  PASS  slack        36 of 36 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS mre_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  =========================
Figure                           Value
===============================  =========================
setup slack, worst mode/corner   +19.7 ps (func, SS)
hold slack, worst                +8.9 ps (FF)
node-loop slack (own script)     +380 ps after routing
clock insertion, skew            188 ps, 19.6 ps
port registers from the mean     9.9 ps
placed cells, utilization        12,809, 52.2%
power on the workload            47.6 mW, of which macros 43.0 mW (estimate)
static IR drop                   0.33% (2.3 mV), limit 1%
router violations                0
walk nodes per 1000 cycles       1,000
===============================  =========================

The power and IR figures rest on the typical-only SRAM views and the
specification's macro powers, so they are estimates. The workload of the
walker is its ``+test=sustain`` run. The full list of checks is in
``runs/reports/mre_walker_signoff.txt``.
