Sign-off of release 1.2 from a clean clone
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of 8d29b68, with
an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the
environment. It rebuilt release 1.1's layouts from the committed files, applied
the claim ECO, ran the whole sign-off of the three ECO configurations with
``--record`` (its ``runs/signoff.csv`` rows are the ones of record), and then
the own checks on the ECO block.

Layouts
-------

Release 1.1's tile took 5 min 39 s and its top 5 min 33 s, the ECO 56 s. The
DEF files of both release 1.1 levels and of the ECO tile, and the edited
netlist, are byte for byte those of the main tree's build of the same
commits, so release 1.1 is rebuilt from its files and the ECO repeats.

Sign-off
--------

Sign-off 1.6d, one whole run at a time. ``lock`` is not applicable in a
clone, which has no copy of the locked limits beside it, and ``record`` not
under ``--record``. Both ran in the release runs (`release_1_2
<release_1_2.rst>`_).

.. code-block:: text

   SIGNOFF PASS xb_tile_claim: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xb_tile_reply_claim: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pathein_xbar_claim (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record
           fail drop/VDD_XB: 3.6774 % (at most 2.1), 25.7 mV at u_req_s1_0 (90.489, 30.016) [open: tool: ...]
           fail drop/VSS: 2.6733 % (at most 2.1), 18.7 mV at u_rsp_s1_0 (259.305, 205.832) [open: tool: ...]

====================================  ====================  ==================  ==========================
Figure                                Tile, request column  Tile, reply column  Top
====================================  ====================  ==================  ==========================
Time                                  about 11 min          about 12 min        about 22 min
Setup, SS                             +1.58 ps              +1.58 ps            +17.7 ps
Hold, FF, every mode                  +10.05 ps             +10.05 ps           +7.4 ps
Drop VDD_XB, VSS (VDD)                0.227%, 0.227%        0.224%              3.68%, 2.67% (1.47%), open
Power, TT, workload                   18.30 mW              18.30 mW            179.2 mW
Cells added, removed, resized, moved  0, 1, 64, 0           0, 1, 64, 0         0, 0, 0, 0
Nets rerouted                         377                   377                 0
Placed cells                          40,400                40,400              47,283
Mutants, control                      93.3%, 95%            93.3%, 95%          86.7%, 80%
Lines, branches                       100%, 100%            100%, 100%          99.6%, 99.2%
Workload throughput, request, reply   7.171, 7.128          7.171, 7.128        7.171, 7.128
Claim run's packets, request, reply   4.089, 4.077          4.089, 4.077        4.089, 4.077
====================================  ====================  ==================  ==========================

The top's ``levels`` check passed on the ECO tile's run (``xb_tile_claim``,
the same GDS and RTL), its bench ran the patched tile, and its ``frozen``
check found none of its own cells or wires changed. Its setup moved from
+17.4 to +17.7 ps with the ECO tile's views, and its hold stayed at +7.4 ps.

Own checks
----------

The own checks ran on the ECO block in the same clone (``make
signoff-own-checks``):

- Equivalence: the edited and the final tile netlists proved equal to the
  patched RTL, release 1.1's netlist refuted against it, and the top's final
  netlist proved equal to its RTL.
- Flat timing (``make eco-claim-measure``): setup at SS +6.9 ps in func,
  +11.5 ps in fabric_off and +125.6 ps in shift; hold at FF +8.7, +9.1 and
  +8.7 ps. ``core_clk`` insertion 431.8 ps and skew 64.3 ps at SS (300.1 ps
  and 52.1 ps at FF); SLVT 18.7% of the block. Release 1.1 read +10.1 ps of
  flat hold in func. The worst hold paths are now the top's input ports
  (``sl_rsp_flit[744]`` to ``g_edge[10].u_sl_rsp.flit_q[24]``), whose budget
  counts from the register nearest the mean clock arrival of the whole block,
  and the ECO tile's clock wires moved that mean. The top's own layout is
  release 1.1's.
- The netlist simulations on the ECO tile's netlist and the patched RTL: scan
  shift through every chain of the tile and the top, the power-off and
  rail-loss runs, the four-state reset runs and the clamp checks, each with
  its self-test.
- The bench of the patched copy in four-state simulation (all fourteen runs),
  the throughput against release 1.1 (+0.15% and -0.26% for 1 to 3 flit
  packets, 7.171 and 7.128 flits a cycle with single flits) and the ECO's
  function self-tests.
- The drop with each ECO tile's own current at each contact (``make
  eco-claim-ir-map``): VDD_XB 1.85% and VSS 1.32% at the recorded power,
  2.31% and 1.64% at 1.25 times it, so 2.54% and 1.87% with the tile's own
  drop, against 3%. Each column's map carried its tile's whole current to
  within 0.001%.
- The hand-off SDC check: 0 of 15 modes and corners differ, the largest
  difference 0.002 ps.

One own check failed: the clock-gating report found no
``build/eco_claim/top/final.v``, because the ECO's top target listed the
copies of release 1.1's top files with a variable set later in the file, so
make copied only the files that another check asked for. The last line was:

.. code-block:: text

   pathein_xbar: NOT signed off: top SIGNOFF OPEN (ir), own checks failed

The whole ``make signoff`` took 131 min 52 s, most of it with a release run
beside it on the machine. 7bc102d sets the variable first. ``make
eco-claim-top clock-gating`` on the same clone at 7bc102d then copied the
files and passed (23,352 of 46,560 flops behind an activity clock gate,
50.2%, every ungated bank with a reason). ``make signoff`` was not run again
end to end on 7bc102d.

