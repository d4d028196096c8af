const
  -- SIZE
  DEPTH: 3;
  MAX_LENGTH: 3;
  REPLY_QUEUE: 1;

  -- FIXES, SWITCHED OFF ONE AT A TIME BY MAKE MODEL-FAULTS
  SEPARATE_READY: true;           -- C1
  DRAIN_WAITS_FOR_PACKETS: true;  -- R6
  OFF_HOLDS_UNTIL_RAIL_LOW: true; -- C4
  ABORT_ON_LINK_RESET: true;      -- C3

type
  Cluster: scalarset(2);
  Count: 0..DEPTH;
  Length: 0..MAX_LENGTH;          -- 0 on a data flit
  Remaining: 0..MAX_LENGTH - 1;
  Slot: 0..DEPTH - 1;

  Flit: record
    source: Cluster;
    length: Length;
  end;

  Phase: enum { RESET_WAIT, POWER_UP, RUN, DRAIN_REQUEST, DRAIN_REPLY, OFF, OFF_DOWN };

var
  -- POWER CONTROLLER AND BOARD
  phase: Phase;
  fabric_on: boolean;             -- FAB_CTRL.on
  rail_up: boolean;               -- synchronized xb_power_good
  board_may_cut: boolean;         -- the board has seen xb_off_ready rise and not cut since
  escaped: boolean;               -- the one rail loss or core reset of a run has happened

  -- CLUSTERS AND THE REQUEST TILE
  cluster: array [Cluster] of record
    credit: Count;
    left: Remaining;              -- data flits still to send
    ready_seen: boolean;
  end;

  -- ingress registers and the tile input buffer, oldest first
  ingress: array [Cluster] of record
    flits: array [Slot] of Length;
    count: Count;
    credit_back: Count;
  end;

  tile: record
    expected: array [Cluster] of Remaining;  -- data flits the input still expects
    holder: Cluster;
    left: Remaining;              -- data flits the holder still has to send
    credit: Count;
  end;

  -- egress registers and the slice receive buffer, oldest first
  egress: record
    flits: array [Slot] of Flit;
    count: Count;
    credit_back: Count;
  end;

  -- SLICE AND THE REPLY NETWORK
  slice: record
    source: Cluster;              -- source of the open request packet
    left: Remaining;
    replies: 0..REPLY_QUEUE;
    credit: Count;
    ready_seen: boolean;
  end;

  reply: record
    count: Count;
    credit_back: Count;
  end;

-- READY AND RESET OUTPUTS

function xb_ready(): boolean;
begin
  return phase = RUN;
end;

function xb_rsp_ready(): boolean;
begin
  if SEPARATE_READY then
    return phase = RUN | phase = DRAIN_REQUEST;
  end;
  return phase = RUN;
end;

function xb_link_rst(): boolean;
begin
  return !(phase = RUN | phase = DRAIN_REQUEST | phase = DRAIN_REPLY);
end;

function powered(): boolean;
begin
  return phase = POWER_UP | phase = RUN | phase = DRAIN_REQUEST | phase = DRAIN_REPLY;
end;

function request_empty(): boolean;
begin
  return (forall c: Cluster do ingress[c].count = 0 & ingress[c].credit_back = 0 end)
         & egress.count = 0 & egress.credit_back = 0 & isundefined(slice.source);
end;

function reply_empty(): boolean;
begin
  return reply.count = 0 & reply.credit_back = 0;
end;

-- LINK RESET
-- Clamps close, the tile is reset and every register stage is flushed at once.
-- The model takes this as one step because xb_link_rst stays high for longer
-- than any pipeline in the block, through every reset and power-up.

procedure link_reset(lossy: boolean);
begin
  if !lossy then
    assert request_empty() & reply_empty() "flits lost at a link reset after a drain";
    assert forall c: Cluster do cluster[c].left = 0 end "packet cut by a link reset after a drain";
  end;

  for c: Cluster do
    undefine ingress[c].flits;
    ingress[c].count := 0;
    ingress[c].credit_back := 0;
    cluster[c].credit := DEPTH;
    cluster[c].ready_seen := false;
    if ABORT_ON_LINK_RESET then
      cluster[c].left := 0;
    end;
    tile.expected[c] := 0;
  end;

  undefine tile.holder;
  tile.left := 0;
  tile.credit := DEPTH;
  undefine egress.flits;
  egress.count := 0;
  egress.credit_back := 0;
  undefine slice.source;
  slice.left := 0;
  slice.credit := DEPTH;
  slice.ready_seen := false;
  reply.count := 0;
  reply.credit_back := 0;
end;

startstate "core reset released"
begin
  phase := RESET_WAIT;
  fabric_on := true;
  rail_up := false;
  board_may_cut := false;
  escaped := false;
  slice.replies := 0;
  for c: Cluster do
    cluster[c].left := 0;
  end;
  link_reset(true);
end;

-- CLUSTERS

procedure send(c: Cluster; length: Length);
begin
  if length > 0 then
    if tile.expected[c] > 0 then
      error "header inside an open packet at a tile input";
    end;
    tile.expected[c] := length - 1;
  else
    if tile.expected[c] = 0 then
      error "unexpected data flit at a tile input";
    end;
    tile.expected[c] := tile.expected[c] - 1;
  end;
  ingress[c].flits[ingress[c].count] := length;
  ingress[c].count := ingress[c].count + 1;
end;

ruleset c: Cluster; length: 1..MAX_LENGTH do
  rule "cluster starts a packet"
    cluster[c].ready_seen & cluster[c].left = 0 & cluster[c].credit >= length
  ==>
  begin
    cluster[c].credit := cluster[c].credit - 1;
    cluster[c].left := length - 1;
    send(c, length);
  end;
end;

ruleset c: Cluster do
  rule "cluster sends a data flit"
    cluster[c].left > 0 & !xb_link_rst()
  ==>
  begin
    assert cluster[c].credit > 0 "cluster has no credit inside a packet";
    cluster[c].credit := cluster[c].credit - 1;
    cluster[c].left := cluster[c].left - 1;
    send(c, 0);
  end;

  rule "cluster sees xb_ready fall"
    cluster[c].ready_seen & !xb_ready()
  ==>
  begin
    cluster[c].ready_seen := xb_ready();
  end;

  rule "credit reaches cluster"
    ingress[c].credit_back > 0
  ==>
  begin
    assert cluster[c].credit < DEPTH "cluster credit overflow";
    ingress[c].credit_back := ingress[c].credit_back - 1;
    cluster[c].credit := cluster[c].credit + 1;
  end;
end;

rule "a cluster consumes a reply"
  reply.count > 0
==>
begin
  reply.count := reply.count - 1;
  reply.credit_back := reply.credit_back + 1;
end;

-- REQUEST TILE

ruleset c: Cluster do
  rule "tile grants"
    ingress[c].count > 0
    & (ingress[c].flits[0] > 0
         -> isundefined(tile.holder) & tile.credit >= ingress[c].flits[0])
    & (ingress[c].flits[0] = 0
         -> !isundefined(tile.holder) & tile.holder = c & tile.credit > 0)
  ==>
  var length: Length;
  begin
    length := ingress[c].flits[0];
    for i: Slot do
      if i + 1 < ingress[c].count then
        ingress[c].flits[i] := ingress[c].flits[i + 1];
      else
        undefine ingress[c].flits[i];
      end;
    end;
    ingress[c].count := ingress[c].count - 1;
    ingress[c].credit_back := ingress[c].credit_back + 1;

    tile.credit := tile.credit - 1;
    egress.flits[egress.count].source := c;
    egress.flits[egress.count].length := length;
    egress.count := egress.count + 1;

    if length > 1 then
      tile.holder := c;
      tile.left := length - 1;
    elsif length = 0 then
      tile.left := tile.left - 1;
      if tile.left = 0 then
        undefine tile.holder;
      end;
    end;
  end;
end;

rule "credit reaches tile output"
  egress.credit_back > 0
==>
begin
  assert tile.credit < DEPTH "tile output credit overflow";
  egress.credit_back := egress.credit_back - 1;
  tile.credit := tile.credit + 1;
end;

-- SLICE

rule "slice consumes a request flit"
  egress.count > 0
  & (egress.flits[0].length = 1 | (egress.flits[0].length = 0 & slice.left = 1)
       -> slice.replies < REPLY_QUEUE)
==>
var flit: Flit;
begin
  flit := egress.flits[0];
  if flit.length > 0 then
    if !isundefined(slice.source) then
      error "header inside an open packet at the slice";
    end;
    slice.left := flit.length - 1;
    slice.source := flit.source;
  else
    if isundefined(slice.source) then
      error "data flit without a header at the slice";
    end;
    if slice.source != flit.source then
      error "packets interleaved at the slice";
    end;
    slice.left := slice.left - 1;
  end;
  if slice.left = 0 then
    undefine slice.source;
    slice.replies := slice.replies + 1;
  end;

  for i: Slot do
    if i + 1 < egress.count then
      egress.flits[i] := egress.flits[i + 1];
    else
      undefine egress.flits[i];
    end;
  end;
  egress.count := egress.count - 1;
  egress.credit_back := egress.credit_back + 1;
end;

rule "slice sees xb_rsp_ready fall"
  slice.ready_seen & !xb_rsp_ready()
==>
begin
  slice.ready_seen := xb_rsp_ready();
end;

rule "slice sends a reply"
  slice.replies > 0 & slice.ready_seen & slice.credit > 0
==>
begin
  slice.replies := slice.replies - 1;
  slice.credit := slice.credit - 1;
  reply.count := reply.count + 1;
end;

rule "credit reaches slice"
  reply.credit_back > 0
==>
begin
  assert slice.credit < DEPTH "slice credit overflow";
  reply.credit_back := reply.credit_back - 1;
  slice.credit := slice.credit + 1;
end;

-- POWER CONTROLLER

rule "power-up starts"
  (phase = RESET_WAIT | phase = OFF_DOWN) & rail_up & fabric_on
==>
begin
  phase := POWER_UP;
end;

rule "power-up starts on a wake in OFF"
  !OFF_HOLDS_UNTIL_RAIL_LOW & phase = OFF & rail_up & fabric_on
==>
begin
  phase := POWER_UP;
end;

-- Endpoints see the readies rise in the same step. Only the late reaction to
-- a falling ready matters to the drain.
rule "clamps open and link reset falls"
  phase = POWER_UP
==>
begin
  phase := RUN;
  slice.ready_seen := true;
  for c: Cluster do
    cluster[c].ready_seen := true;
  end;
end;

rule "drain starts"
  phase = RUN & !fabric_on
==>
begin
  phase := DRAIN_REQUEST;
end;

rule "request network drained"
  phase = DRAIN_REQUEST
  & (forall c: Cluster do !cluster[c].ready_seen end)
  & (DRAIN_WAITS_FOR_PACKETS -> forall c: Cluster do cluster[c].left = 0 end)
  & (forall c: Cluster do ingress[c].count = 0 & ingress[c].credit_back = 0 end)
  & tile.credit = DEPTH
==>
begin
  phase := DRAIN_REPLY;
end;

rule "reply network drained"
  phase = DRAIN_REPLY & !slice.ready_seen & reply_empty()
==>
begin
  link_reset(false);
  phase := OFF;
  board_may_cut := true;
end;

rule "controller sees the rail low"
  phase = OFF & !rail_up
==>
begin
  phase := OFF_DOWN;
end;

-- ENVIRONMENT

-- A write during a drain takes effect only in OFF, so writes are offered only
-- outside the drain. Writing 0 in RUN starts the drain in the same step.
rule "software writes FAB_CTRL.on"
  !(phase = RUN | phase = DRAIN_REQUEST | phase = DRAIN_REPLY)
==>
begin
  fabric_on := !fabric_on;
end;

rule "software writes FAB_CTRL.on = 0 in RUN"
  phase = RUN
==>
begin
  fabric_on := false;
  phase := DRAIN_REQUEST;
end;

rule "board removes the rail after xb_off_ready"
  board_may_cut & rail_up
==>
begin
  rail_up := false;
  board_may_cut := false;
  if powered() then
    if !escaped then
      error "rail removed after xb_off_ready while the fabric was powered";
    end;
    link_reset(true);
    phase := OFF_DOWN;
  end;
end;

-- The rail stays low for longer than the synchronizer, so the controller in
-- OFF always sees it low before it comes back.
rule "board restores the rail"
  !rail_up & phase != OFF
==>
begin
  rail_up := true;
end;

rule "unexpected rail loss"
  !escaped & rail_up & powered()
==>
begin
  escaped := true;
  rail_up := false;
  link_reset(true);
  phase := OFF_DOWN;
end;

rule "core reset"
  !escaped
==>
begin
  escaped := true;
  phase := RESET_WAIT;
  fabric_on := true;
  link_reset(true);
end;

-- CHECKS

invariant "cluster credits conserved"
  forall c: Cluster do
    cluster[c].credit + ingress[c].count + ingress[c].credit_back = DEPTH
  end;

invariant "tile output credits conserved"
  tile.credit + egress.count + egress.credit_back = DEPTH;

invariant "slice credits conserved"
  slice.credit + reply.count + reply.credit_back = DEPTH;

liveness "drain completes"
  !(phase = DRAIN_REQUEST | phase = DRAIN_REPLY);

liveness "traffic resumes"
  phase = RUN;

liveness "every request is answered"
  request_empty() & reply_empty() & slice.replies = 0;
