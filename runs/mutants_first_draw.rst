Mutants, first draw
===================

``signoff run --only bench,mutants`` at both levels, on the bench as first
written (tile) and with its first sharpening (top). The bench itself passed
every run at both levels.

=====  ==========================  ==========================
Level  All modules (bar 85%)       Control logic (bar 70%)
=====  ==========================  ==========================
tile   18 of 30 (60%)              passed
top    22 of 30 (73%)              13 of 20 (65%)
=====  ==========================  ==========================

Some tile survivors, from the report:

::

  survivor 0 (all): rtl/xb_tile_allocator.v:89: 'enough_with_return & out_credit[o]' stuck at 1
  survivor 4 (all): rtl/xb_tile_regs.v:69: bit 0 of a constant inverted in 'in_blocked[32*k +: 32] + 32'd1'
  survivor 7 (all): rtl/xb_tile_pick.v:15: ... u_claim_pick.g_row[4].blocking[5] stuck at 0
  survivor 105 (control): rtl/xb_tile_regs.v:66: ... inverted in 'rst | clear_blocked'

They fall into exact credit accounting at the one- and two-credit
thresholds, the least-recently-granted order among three or more equal
contenders, the claim pick, and the IN_BLOCKED counters, which the bench
checked only to within 12 cycles. Both levels stand in ``signoff/pending``
until the bench catches enough of them. The design and the draw are left as
they are.
