Release folder of release 1.4
=============================

``make release`` ran on a clean clone of 8f96a53 with an empty HOME and only
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment, into an empty
build folder, in 29 min 34 s. 8f96a53 changes only documents against release
1.4 (87beeb7). The clone built both levels from the RTL, and the final DEF,
GDS and netlist of each level came out byte for byte those of the build that
release 1.4's ``make signoff`` read (*Release 1.4 sign-off*).

Every hand-off check passed:

.. code-block:: text

   PASS gds: pathein_xbar holds 8 copies of xb_tile with their layout
   PASS handoff_sdc: 0 of 15 modes and corners differ or cannot be read
   xb_tile: 8 chains, 4511 of 4511 scan flops, lengths 563 to 564, 0 flops without scan
   pathein_xbar: 80 chains, 10460 of 10460 top scan flops, 46548 flops in all, lengths 80 to 692; 12 top flops without scan: ...
   PASS scan chains of pathein_xbar: 80 chains
   PASS views
   manifest: 26 files in build/release/MANIFEST.sha256
   PASS manifest: 26 files match

The 12 flops without scan are the two stages of the six synchronizers. The
SS model's clock-to-output times lie within 0.6 ps of flat timing at the
three ports that the views check compares (``cl_rsp_valid[0]``,
``sl_req_flit[71]``, ``xb_ready``), against 5 ps allowed. The hand-off SDC
files agree with the project's within 0.0019 ps on every delay and slack.
