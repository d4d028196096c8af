Own checks on the routed block
==============================

The project's own checks, run on the routed tile (flow of 59785a6, 4 threads)
and the routed top (flow of e5f30c1, 8 threads), with the scripts of 12ffdd5:
``make measure-ci``, ``make netsim-ci`` and ``make equiv-ci``. Every self-test
failed on its bad input as it must. Together they took about four minutes.

Timing and clocks
-----------------

Flat timing links the top's final netlist with all eight tiles' final
netlists and reads each tile's parasitics under its instance, in the func
mode, one corner to a session.

.. code-block:: text

   flat_setup_ss           ss_setup_wns_ps                  -25.0  >= 0    MISS
   flat_hold_ff            ff_hold_wns_ps                     9.7  >= 0    PASS
   flat_unconstrained      ss_unconstrained_endpoints         0.0  == 0    PASS
   flat_parasitics         ss_unannotated_drivers             0.0  == 0    PASS
   clock_insertion_flat    ss_core_clk_insertion_max_ps     414.1  <= 650  PASS
   clock_skew_flat         ss_core_clk_skew_ps               43.9  <= 120  PASS
   clock_insertion_flat    ff_core_clk_insertion_max_ps     281.4  <= 650  PASS
   clock_skew_flat         ff_core_clk_skew_ps               40.1  <= 120  PASS
   apb_clock_insertion_flat ss_apb_clk_insertion_max_ps     136.9  <= 650  PASS
   slvt_share              block_slvt_pct                    22.9  <= 32   PASS
   tile_utilization        tile_utilization_pct              69.0  <= 68   MISS
   top_utilization         top_utilization_pct               52.8  <= 68   PASS
   tile_setup_ss           ss_setup_wns_ps                   13.6  >= 0    PASS
   tile_hold_ff            ff_hold_wns_ps                    15.1  >= 0    PASS
   top_setup_ss            ss_setup_wns_ps                  -23.7  >= 0    MISS

Both levels have no router violation, no unrouted net, no unconnected supply
pin and no constraint that matches nothing. The first run of the gates
counted the first flops of the two reset synchronizers as unconstrained. Their
wires are bounded by ``set_max_delay`` (99 ps of slack at SS), which the timer
reports as a path group of its own, so the check now counts such an endpoint
as bounded and names it in a note.

The setup misses at the top end at link source stages behind tile outputs
(``u_req_s1_1/out_flit[115]`` at sign-off). They appeared when the clamps and
the tile output nets were kept out of repair, so that the clamp check passes:
the placer leaves some clamps far from their tile pins.

Netlist simulations
-------------------

.. code-block:: text

   chains: 8 traced, 5127 flops, lengths 640 to 641
   chains: 80 traced, 51476 flops, lengths 80 to 692
   clamps: 5072 tile output pins, 5072 loads, 0 unconnected, 0 problems
   first power-up: 192 packets arrived, 192 of 192 in all
   second power-up: 192 packets arrived, 384 of 384 in all
   checked 628 cycles (340 with the rail off): 0 with an unknown control output,
   0 with an unknown data output, 0 with an unknown register
   NETSIM reset PASS, 192 packets

Every chain shifted its pattern through with the traced length and inversion
parity. While the rail is off, every tile output and the tile clock are
forced unknown, and no unknown reached a top register or a block output. After
reset, no control output was unknown, at the RTL and on the final netlist.

Before e5f30c1 the clamp check failed on the routed top: repair had put
1,686 buffers between tile pins and their clamps and remapped 83 clamps into
other gates. The four-state run still passed, because the logic isolated.

Equivalence
-----------

.. code-block:: text

   EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...
   EQUIVALENT (exit 0) ... scan_en=0, test_mode=0 ... boxes, compared at their pins alone: 8
   NOT-EQUIVALENT (exit 1)      (each broken copy)

Weak points
-----------

- After power-up, tile data outputs stay unknown for up to 188 cycles while
  their valids are low. The power run counts them and does not fail on them.
- Forcing the tile clock unknown loses tile state only where the cell model
  cannot hold through an unknown edge, so power-up after an outage is only
  partly modelled. An unexpected rail loss is not simulated on the netlist.
- The equivalence at the top has ``control_rule`` off, so glitches and clock
  crossings are left to sign-off's crossings check.
- The utilization bound (62% +/- 6) is the floorplan check's, applied to the
  routed layout.
