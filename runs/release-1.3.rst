Release 1.3
===========

Released commit
---------------

- Commit 8603528. Its RTL, constraint, flow and sign-off files are those of
  the database below; the commits after it change records, README,
  integration notes, pictures and ``runs/signoff.csv`` only.
- Database: ``build/flow/7_eco.{odb,gds,def,v}`` of the build in
  ``/var/cache/duffel-r16-build`` (sign-off run 15).
- What it adds to release 1.2 (commit 71ba793):

  - Engine: a pending birth binds into a slot in the same update visit that
    frees it, so a path replaced with fade_length 0 reaches the output at
    the n = 0 commit (specification, "Engine"). Bench run ``zero_fade``.
  - Lanes: the active tap files have their own clock gate, which stops them
    before frame lock in the lock frame's phase; a lock during an update pass
    no longer loads the partly rewritten shadow file (specification,
    "Lanes"). Bench run ``late_lock``; ``reset`` and ``epochs`` changed.
  - Hand-off: a shift-mode Liberty per corner beside the func one, each
    checked against flat timing (integration notes, "Timing views").
  - Chains start and end on clk_smp; func SDC bound on scan links between
    clk_host and clk_ref; root mux trunk split; lockup buffers beside their
    lockups; ECO clock-pin slew step for delay buffers; ECO long-net split
    after the last driver round.

How the database was built
--------------------------

- Not in one piece. Each stage ran in a ``make`` of the checkout named, on a
  copy of the previous build folder; the content stamps reran only the
  stages whose inputs changed:

  ============================  ==================  ===========================
  stages                        commit of the make  build (run)
  ============================  ==================  ===========================
  synthesis to placement        d119404             sign-off run 13's build
  tree to ``6_final``, its SPEF  9d74867             sign-off run 14's build
  ECO to ``7_eco``, sign-off    8603528             sign-off run 15
  ============================  ==================  ===========================

- ``git diff d119404 9d74867`` touches ``flow/cts.tcl`` (the tree stage),
  ``flow/eco.tcl`` and records; ``git diff 9d74867 8603528`` touches
  ``flow/eco.tcl`` and records. No stage before the tree reads a changed
  file, and no stage before the ECO reads ``flow/eco.tcl``.
- A ``make signoff`` of commit 8603528 from an empty ``build/`` has not run
  (about 3 h 30 min on this machine, release 1.2's one-piece build).

Verdicts
--------

- Sign-off run 15 (``make signoff SIGNOFF_FLAGS=--record``, signoff 1.6d):
  SIGNOFF PASS, 29 checks pass, not applicable frozen, rebuilt, levels,
  faults, record; empty pending list (``runs/signoff-run-15.rst``).
- Own checks of the same make: util, scan, xcheck, hold-reports, views and
  check-views, check-spares (with its broken copy), clock-report,
  hold-share: each passes; the make ends with "make signoff: every check
  passed".
- Release run: ``signoff run signoff/duffel_mpr.toml --release -j 11 --out
  /var/cache/signoff_release_1.3`` in a clean clone of commit 12fd7a8 (which
  holds run 15's ``runs/signoff.csv``) beside the locked limits, ``build/`` a
  link to run 15's build, empty HOME: SIGNOFF PASS, 30 checks pass (lock: 0
  of 1 locked files changed; record: 19 of 19 items, each figure as
  recorded), not applicable frozen, rebuilt, levels, faults
  (``runs/signoff-release-1.3.rst``).

Figures against release 1.2
---------------------------

Release 1.3 from sign-off run 15 and the own checks of its make; release 1.2
from sign-off run 11 and its own checks (``runs/release-1.2.rst``).

=====================================  ================  ================
figure                                 release 1.2       release 1.3
=====================================  ================  ================
setup at ss (func)                     +0.490 ns         +0.337 ns
hold at ff, func / shift               +0.083 / +0.097   +0.058 / +0.058
hold at tt, func / shift               +0.209 / +0.188   +0.128 / +0.128
clock-pin slew at tt                   144.16 ps         148.78 ps
latest clock sink at ss (scan_clk)     3.467 ns          3.464 ns
scan_clk skew at ss                    0.515 ns          0.570 ns
clk_smp skew at ss                     0.516 ns          0.570 ns
clk_ref to clk_smp pairs at ss         0.181 ns          0.187 ns
hold cells, share of cell area         0.03 % (26)       0.03 % (28)
starting utilization                   47.99 %           48.00 %
routed wire                            4,469,512 um      4,624,486 um
power at tt, workload                  201.0 mW          204.8 mW
clk_ref phase window, early end        0.25 ns + 0.083   0.25 ns + 0.067
cells, synthesised netlist             108,280           107,677
scan chains, balance, lockups          8, 3.10 %, 7      8, 4.95 %, 8
=====================================  ================  ================

Where a figure is worse:

- Setup at ss +0.337 ns: the worst path is the gen_valid input to
  ``input_stage/hist_fill[5]`` against its port budget (release 1.2:
  gen_sat[2] to the same register, +0.490 ns). The cause of the 0.153 ns is
  not traced.
- Hold at ff and tt: the worst path is a scan link inside lane 2
  (``active_gain[137]`` Q to ``active_gain[111]`` SCD) in both modes. Not
  traced further; hold cells stay at 0.03 %.
- clk_smp and scan_clk skew 0.570 ns at ss (limit 0.6 ns): latest register
  3.239 ns (clk_smp), earliest 2.668 ns. The cause of the 0.054 ns over
  release 1.2 is not traced.
- Clock-pin slew at tt 148.78 ps, 1.22 ps under the limit, at a clk_host
  register (``host/u_outbound_fifo/read_data[32]``).
- Scan chain balance 4.95 % against the 5 % limit: the chain-end rule (every
  chain starts and ends on clk_smp) leaves the cut fewer places.
- Routed wire +154,974 um (3.5 %) and power +3.8 mW: the active-file clock
  gates and the RTL mends change the netlist (107,677 cells); not broken
  down further.
