const
  -- SIZE
  INPUTS: 2;
  OUTPUTS: 2;
  DEPTH: 3;
  MAX_LENGTH: 3;
  SATURATED: 1;                    -- stands for 511
  WRAP: 4;                         -- stands for 1024
  TICK_GAP: 1;                     -- most cycles in a row without an age tick
  BYPASS_LIMIT: 3;
  SINGLES_ONLY: false;             -- every input sends one-flit packets to output 0
  SECOND_PACKETS: false;           -- input 1 sends 2-flit packets to output 0 as well

  -- FIXES, SWITCHED OFF ONE AT A TIME BY MAKE MODEL-FAULTS
  OUTPUT_CLAIM: true;              -- R5
  CLAIM_INSIDE_PACKET: true;       -- G6, a header whose input is inside a packet claims too
  CLAIM_BUSY_INPUT: true;          -- it claims then even with the credits it needs
  LRG_TIES: true;                  -- C2
  STICKY_SATURATION: true;         -- C2
  OPEN_PACKET_HOLDS_INPUT: true;   -- C6

  -- SETTINGS OF THE CLAIM
  CLAIM_AFTER_ARRIVAL: false;      -- the narrower rule: an input inside a packet claims only
                                   -- once that packet's last flit is in its buffer
  ARRIVAL_COMPLETES: false;        -- with it, a last flit arriving in the claim cycle counts
  FIND_CLAIM_GAP: false;           -- report a claimed output that idles for a gap in the
                                   -- claiming input's open packet
  LOST_LIMIT: 4;                   -- waiting cycles of a header, less credits and gaps

type
  Input: 0..INPUTS - 1;
  Output: 0..OUTPUTS - 1;
  Length: 0..MAX_LENGTH;           -- 0 on a data flit
  Remaining: 0..MAX_LENGTH - 1;
  Waited: 0..WRAP - 1;
  Slot: 0..DEPTH - 1;
  Count: 0..DEPTH;
  Arrival: 0..OUTPUTS * MAX_LENGTH + 2;   -- none, data flit, a header per output and length, a saturated one-flit header
  Single: 0..4;                           -- none, a one-flit packet to output 0, the same arriving saturated,
                                          -- a data flit, a 2-flit packet to output 0

  Entry: record
    length: Length;
    waited: Waited;                -- headers only
    saturated: boolean;            -- headers only
  end;

  Queue: record
    entries: array [Slot] of Entry;
    count: Count;
  end;

  Credits: array [Output] of Count;
  Arrivals: array [Input] of Arrival;
  Picks: array [Input] of Output;
  Winners: array [Output] of Input;

var
  -- INPUT SIDE
  queue: array [Input] of array [Output] of Queue;
  registered: array [Input] of array [Output] of boolean;    -- head was a head all through the cycle before
  input_older: array [Input] of array [Output] of array [Output] of boolean;
  input_priority: array [Input] of array [Output] of array [Output] of boolean;  -- LRG, row ahead of column
  open: array [Input] of record
    output: Output;
    left: Remaining;               -- data flits still to grant
  end;

  -- OUTPUT SIDE
  output_older: array [Output] of array [Input] of array [Input] of boolean;
  output_priority: array [Output] of array [Input] of array [Input] of boolean;
  held: array [Output] of Input;
  claim: array [Output] of Input;
  credit: Credits;
  grant: array [Output] of record  -- registered grant, read by the crossbar in the next cycle
    input: Input;
    length: Length;
  end;

  -- UPSTREAM SENDERS AND DOWNSTREAM SINKS
  sender: array [Input] of record
    output: Output;
    left: Remaining;
  end;
  sink: array [Output] of record
    count: Count;                  -- flits whose credit has not been returned
    source: Input;
    left: Remaining;
  end;

  bypassed: array [Input] of array [Output] of 0..BYPASS_LIMIT;
  lost: array [Input] of array [Output] of 0..LOST_LIMIT;
  since_tick: 0..TICK_GAP;

-- TABLE LOOKUPS

function occupancy(i: Input): 0..DEPTH * OUTPUTS;
var total: 0..DEPTH * OUTPUTS;
begin
  total := 0;
  for o: Output do
    total := total + queue[i][o].count;
  end;
  return total;
end;

function is_header(i: Input; o: Output): boolean;
begin
  return queue[i][o].count > 0 & queue[i][o].entries[0].length > 0;
end;

function waited(e: Entry): Waited;
begin
  if e.saturated | e.waited > SATURATED then
    return SATURATED;
  end;
  return e.waited;
end;

-- ARBITRATION

function input_beats(i: Input; a: Output; b: Output): boolean;
begin
  if registered[i][a] & registered[i][b] then
    if input_older[i][a][b] then
      return true;
    end;
    if input_older[i][b][a] then
      return false;
    end;
  elsif registered[i][a] then
    return true;
  elsif registered[i][b] then
    return false;
  end;
  if LRG_TIES then
    return input_priority[i][a][b];
  end;
  return a < b;
end;

function output_beats(o: Output; a: Input; b: Input): boolean;
begin
  if registered[a][o] & registered[b][o] then
    if output_older[o][a][b] then
      return true;
    end;
    if output_older[o][b][a] then
      return false;
    end;
  elsif registered[a][o] then
    return true;
  elsif registered[b][o] then
    return false;
  end;
  if LRG_TIES then
    return output_priority[o][a][b];
  end;
  return a < b;
end;

function eligible(i: Input; o: Output; available: Credits): boolean;
begin
  return is_header(i, o)
         & isundefined(held[o])
         & (isundefined(claim[o]) | claim[o] = i)
         & available[o] >= queue[i][o].entries[0].length;
end;

-- An input inside a packet whose next flit has not arrived: the sender's gap. A packet that
-- has started on an output had the credits for all its flits, so it waits for nothing else.
function in_gap(i: Input): boolean;
begin
  return open[i].left > 0 & queue[i][open[i].output].count = 0;
end;

-- An input inside a packet offers that packet's next flit and nothing else
function packet_only(i: Input): boolean;
begin
  return open[i].left > 0 & (OPEN_PACKET_HOLDS_INPUT | queue[i][open[i].output].count > 0);
end;

-- ENVIRONMENT

function arrival_output(a: Arrival): Output;
begin
  if a = OUTPUTS * MAX_LENGTH + 2 then
    return 0;
  end;
  return (a - 2) / MAX_LENGTH;
end;

function arrival_length(a: Arrival): Length;
begin
  if a = OUTPUTS * MAX_LENGTH + 2 then
    return 1;
  end;
  return (a - 2) % MAX_LENGTH + 1;
end;

function single(s: Single): Arrival;
begin
  if s = 2 then
    return OUTPUTS * MAX_LENGTH + 2;
  elsif s = 3 then
    return 1;
  elsif s = 4 then
    return 3;
  end;
  return s * 2;
end;

function legal(i: Input; a: Arrival): boolean;
begin
  if a = 0 then
    return true;
  elsif a = 1 then
    return sender[i].left > 0;
  end;
  return sender[i].left = 0 & occupancy(i) + arrival_length(a) <= DEPTH;
end;

procedure arrive(i: Input; a: Arrival);
var o: Output;
begin
  if a = 0 then
    return;
  end;
  if occupancy(i) = DEPTH then
    error "input buffer overflow";
  end;

  if a = 1 then
    o := sender[i].output;
    queue[i][o].entries[queue[i][o].count].length := 0;
    sender[i].left := sender[i].left - 1;
    if sender[i].left = 0 then
      undefine sender[i].output;
    end;
  else
    o := arrival_output(a);
    queue[i][o].entries[queue[i][o].count].length := arrival_length(a);
    if a = OUTPUTS * MAX_LENGTH + 2 then
      queue[i][o].entries[queue[i][o].count].waited := SATURATED;
      queue[i][o].entries[queue[i][o].count].saturated := STICKY_SATURATION;
    else
      queue[i][o].entries[queue[i][o].count].waited := 0;
      queue[i][o].entries[queue[i][o].count].saturated := false;
    end;
    if arrival_length(a) > 1 then
      sender[i].output := o;
      sender[i].left := arrival_length(a) - 1;
    end;
  end;
  queue[i][o].count := queue[i][o].count + 1;
end;

procedure receive(o: Output; i: Input; length: Length);
begin
  if sink[o].count = DEPTH then
    error "flit sent to a full sink";
  end;
  sink[o].count := sink[o].count + 1;

  if length > 0 then
    if sink[o].left > 0 then
      error "header inside an open packet on an output";
    end;
    if length > 1 then
      sink[o].source := i;
      sink[o].left := length - 1;
    end;
  else
    if sink[o].left = 0 then
      error "data flit without a header on an output";
    end;
    if sink[o].source != i then
      error "packets interleaved on an output";
    end;
    sink[o].left := sink[o].left - 1;
    if sink[o].left = 0 then
      undefine sink[o].source;
    end;
  end;
end;

-- GRANT

procedure pop(i: Input; o: Output);
begin
  for s: Slot do
    if s + 1 < queue[i][o].count then
      queue[i][o].entries[s] := queue[i][o].entries[s + 1];
    else
      undefine queue[i][o].entries[s];
    end;
  end;
  queue[i][o].count := queue[i][o].count - 1;
end;

procedure make_most_recent_input(o: Output; i: Input);
begin
  for x: Input do
    output_priority[o][i][x] := false;
    output_priority[o][x][i] := x != i;
  end;
end;

procedure make_most_recent_output(i: Input; o: Output);
begin
  for x: Output do
    input_priority[i][o][x] := false;
    input_priority[i][x][o] := x != o;
  end;
end;

procedure give(i: Input; o: Output; var available: Credits);
var length: Length;
begin
  length := queue[i][o].entries[0].length;
  if available[o] < 1 | available[o] < length then
    error "credit underflow";
  end;
  pop(i, o);
  credit[o] := available[o] - 1;
  grant[o].input := i;
  grant[o].length := length;
  bypassed[i][o] := 0;
  lost[i][o] := 0;

  if length > 0 then
    make_most_recent_output(i, o);
    make_most_recent_input(o, i);
    if !isundefined(claim[o]) & claim[o] = i then
      undefine claim[o];
    end;
    if length > 1 then
      open[i].output := o;
      open[i].left := length - 1;
      held[o] := i;
    end;
  else
    open[i].left := open[i].left - 1;
    if open[i].left = 0 then
      undefine held[o];
      undefine open[i].output;
    end;
  end;
end;

-- ONE CLOCK CYCLE

procedure clock(arrival: Arrivals; returned_first: boolean; returned_second: boolean;
                tick: boolean);
var
  available: Credits;
  pick: Picks;
  winner: Winners;
  claiming: Winners;
  was_head: array [Input] of array [Output] of boolean;
  candidate: array [Input] of boolean;
  oldest: Input;
  grants: 0..OUTPUTS;
begin
  -- CROSSBAR
  for o: Output do
    if !isundefined(grant[o].input) then
      receive(o, grant[o].input, grant[o].length);
      undefine grant[o];
    end;
  end;

  -- RETURNED CREDITS
  for o: Output do
    available[o] := credit[o];
    if (o = 0 & returned_first) | (o = 1 & returned_second) then
      if credit[o] = DEPTH then
        error "output credit overflow";
      end;
      available[o] := credit[o] + 1;
      sink[o].count := sink[o].count - 1;
    end;
  end;

  -- ARRIVALS
  for i: Input do
    for o: Output do
      was_head[i][o] := queue[i][o].count > 0;
    end;
    -- Claim candidates on the state at the start of the cycle: between packets, or, with the
    -- fix, inside one, and with the narrower rule only once its last flit is in the buffer.
    candidate[i] := open[i].left = 0
                    | (CLAIM_INSIDE_PACKET
                       & (!CLAIM_AFTER_ARRIVAL | queue[i][open[i].output].count >= open[i].left));
  end;
  for i: Input do
    arrive(i, arrival[i]);
    if ARRIVAL_COMPLETES & open[i].left > 0 & CLAIM_INSIDE_PACKET then
      candidate[i] := queue[i][open[i].output].count >= open[i].left;
    end;
  end;

  -- INPUT STAGE
  undefine pick;
  for i: Input do
    if packet_only(i) then
      if queue[i][open[i].output].count > 0 & available[open[i].output] > 0 then
        if is_header(i, open[i].output) then
          error "header ahead of the data flits of an open packet";
        end;
        pick[i] := open[i].output;
      end;
    else
      for o: Output do
        if eligible(i, o, available) then
          if isundefined(pick[i]) then
            pick[i] := o;
          elsif input_beats(i, o, pick[i]) then
            pick[i] := o;
          end;
        end;
      end;
    end;
  end;

  -- OUTPUT STAGE
  undefine winner;
  for o: Output do
    for i: Input do
      if !isundefined(pick[i]) then
        if pick[i] = o then
          if isundefined(winner[o]) then
            winner[o] := i;
          elsif output_beats(o, i, winner[o]) then
            winner[o] := i;
          end;
        end;
      end;
    end;
    if !isundefined(held[o]) & !isundefined(winner[o]) then
      assert winner[o] = held[o] "held output granted to another input";
    end;
  end;

  -- OUTPUT CLAIM
  -- The claim is decided on the state at the start of the cycle, as in the
  -- tile, and set only after this cycle's grants, so that it binds from the
  -- next cycle. Arrivals take no part, and inputs inside a packet only with
  -- CLAIM_INSIDE_PACKET. The oldest header claims when it lacks credits, and
  -- with CLAIM_BUSY_INPUT also when its input offers nothing but its packet.
  undefine claiming;
  for o: Output do
    if OUTPUT_CLAIM & isundefined(held[o]) & isundefined(claim[o]) then
      undefine oldest;
      for i: Input do
        if was_head[i][o] & candidate[i] & is_header(i, o) then
          if isundefined(oldest) then
            oldest := i;
          elsif output_beats(o, i, oldest) then
            oldest := i;
          end;
        end;
      end;
      if !isundefined(oldest) then
        if queue[oldest][o].entries[0].length > available[o]
           | (CLAIM_BUSY_INPUT & packet_only(oldest)) then
          claiming[o] := oldest;
        end;
      end;
    end;
  end;

  -- STARVATION COUNT
  -- A waiting header is passed over when another input starts a packet on its
  -- output while its own input is between packets, or when its own input starts
  -- a packet elsewhere while it was eligible. Gaps inside a packet are the
  -- sender's own and are not counted.
  for i: Input do
    for o: Output do
      if is_header(i, o) & (isundefined(winner[o]) | winner[o] != i) then
        if (open[i].left = 0 & !isundefined(winner[o]) & is_header(winner[o], o))
           | (eligible(i, o, available)
              & exists x: Output do x != o & !isundefined(winner[x]) & winner[x] = i & is_header(i, x) end) then
          if bypassed[i][o] = BYPASS_LIMIT then
            error "header starved";
          end;
          bypassed[i][o] := bypassed[i][o] + 1;
        end;
      end;
    end;
  end;

  -- WAITING CYCLES
  -- A waiting header loses a cycle when it is not granted although its output has the credits
  -- for it and for the header that claims it. Cycles lost to a sender's gap are counted
  -- apart: in the packet that holds the output, in the open packet of the input that claims
  -- it, and at the header's own input. The rest must stay within LOST_LIMIT.
  for i: Input do
    for o: Output do
      if is_header(i, o) & (isundefined(winner[o]) | winner[o] != i)
         & available[o] >= queue[i][o].entries[0].length
         & (isundefined(claim[o]) | claim[o] = i
            | (is_header(claim[o], o) & available[o] >= queue[claim[o]][o].entries[0].length)) then
        if !isundefined(held[o]) & in_gap(held[o]) then
          cover "gap in the packet that holds the output" true;
        elsif !isundefined(claim[o]) & claim[o] != i & in_gap(claim[o]) then
          cover "gap in the open packet of the claiming input" true;
        elsif in_gap(i) then
          cover "gap at the header's own input" true;
        else
          if lost[i][o] = LOST_LIMIT then
            error "header lost too many cycles";
          end;
          lost[i][o] := lost[i][o] + 1;
        end;
      end;
    end;
  end;

  -- F1: a claimed output idles while the claiming input waits for its sender, and another
  -- input's header waits for it with the credits it needs.
  if FIND_CLAIM_GAP then
    for o: Output do
      if !isundefined(claim[o]) & isundefined(winner[o]) & in_gap(claim[o]) then
        if exists x: Input do
             x != claim[o] & is_header(x, o) & available[o] >= queue[x][o].entries[0].length
           end then
          error "claimed output idles for a gap in the claiming input's packet";
        end;
      end;
    end;
  end;

  -- PROGRESS
  -- With every credit home and no packet waiting for a flit from its sender,
  -- nothing outside the tile can hold a flit back.
  if (exists i: Input do occupancy(i) > 0 end)
     & (forall o: Output do available[o] = DEPTH end)
     & (forall i: Input do sender[i].left = 0 end)
     & (forall o: Output do isundefined(winner[o]) end) then
    error "tile holds flits and grants nothing";
  end;

  -- GRANTS
  for i: Input do
    grants := 0;
    for o: Output do
      if !isundefined(winner[o]) then
        if winner[o] = i then
          grants := grants + 1;
        end;
      end;
    end;
    if grants > 1 then
      error "input sends two flits in one cycle";
    end;
  end;
  for o: Output do
    if isundefined(winner[o]) then
      credit[o] := available[o];
    else
      give(winner[o], o, available);
    end;
  end;
  for o: Output do
    if !isundefined(claiming[o]) then
      assert isundefined(winner[o]) | winner[o] != claiming[o] "claiming header granted in its claim cycle";
      claim[o] := claiming[o];
    end;
  end;

  -- COMPARES FOR THE NEXT CYCLE
  for i: Input do
    for o: Output do
      registered[i][o] := was_head[i][o] & (isundefined(winner[o]) | winner[o] != i);
    end;
  end;
  for i: Input do
    for a: Output do
      for b: Output do
        input_older[i][a][b] := registered[i][a] & registered[i][b] & is_header(i, a) & is_header(i, b)
                                & waited(queue[i][a].entries[0]) > waited(queue[i][b].entries[0]);
      end;
    end;
  end;
  for o: Output do
    for a: Input do
      for b: Input do
        output_older[o][a][b] := registered[a][o] & registered[b][o] & is_header(a, o) & is_header(b, o)
                                 & waited(queue[a][o].entries[0]) > waited(queue[b][o].entries[0]);
      end;
    end;
  end;

  -- AGE TICK
  if tick then
    for i: Input do
      for o: Output do
        for s: Slot do
          if s < queue[i][o].count & queue[i][o].entries[s].length > 0 then
            alias e: queue[i][o].entries[s] do
              if STICKY_SATURATION then
                if !e.saturated then
                  e.waited := e.waited + 1;
                  e.saturated := e.waited = SATURATED;
                end;
              else
                e.waited := (e.waited + 1) % WRAP;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

startstate "reset"
begin
  since_tick := 0;
  undefine queue;
  for i: Input do
    for o: Output do
      queue[i][o].count := 0;
      registered[i][o] := false;
      bypassed[i][o] := 0;
      lost[i][o] := 0;
    end;
    for a: Output do
      for b: Output do
        input_older[i][a][b] := false;
        input_priority[i][a][b] := a < b;
      end;
    end;
    undefine open[i].output;
    open[i].left := 0;
    undefine sender[i].output;
    sender[i].left := 0;
  end;
  for o: Output do
    for a: Input do
      for b: Input do
        output_older[o][a][b] := false;
        output_priority[o][a][b] := a < b;
      end;
    end;
    undefine held[o];
    undefine claim[o];
    credit[o] := DEPTH;
    undefine grant[o];
    sink[o].count := 0;
    undefine sink[o].source;
    sink[o].left := 0;
  end;
end;

-- Unless SINGLES_ONLY, input 0 sends packets of 1 to 3 flits to either output,
-- fresh only. Inputs 1 and 2 send one-flit packets to output 0 only, fresh or
-- saturated, as from an upstream tile. This keeps the state count down. With
-- SECOND_PACKETS input 1 sends fresh 2-flit packets to output 0 too. Every
-- sender may hold back a data flit of its open packet for any number of cycles.
ruleset first: Arrival; second: Single; third: Single; returned_first: boolean;
        returned_second: boolean; tick: boolean do
  rule "clock"
    legal(0, first)
    & (SINGLES_ONLY -> first = 0 | first = 2 | first = OUTPUTS * MAX_LENGTH + 2)
    & (!SINGLES_ONLY -> first != OUTPUTS * MAX_LENGTH + 2)
    & (INPUTS > 1 -> legal(1, single(second)))
    & (INPUTS > 2 -> legal(2, single(third)))
    & (!SECOND_PACKETS -> second < 3)
    & third < 3
    & (INPUTS < 2 -> second = 0)
    & (INPUTS < 3 -> third = 0)
    & (returned_first -> sink[0].count > 0)
    & (returned_second -> sink[1].count > 0)
    & (!tick -> since_tick < TICK_GAP)
  ==>
  var arrival: Arrivals;
  begin
    arrival[0] := first;
    if INPUTS > 1 then
      arrival[1] := single(second);
    end;
    if INPUTS > 2 then
      arrival[2] := single(third);
    end;
    clock(arrival, returned_first, returned_second, tick);
    since_tick := tick ? 0 : since_tick + 1;
  end;
end;

-- CHECKS

invariant "output credits conserved"
  forall o: Output do
    credit[o] + sink[o].count + (isundefined(grant[o].input) ? 0 : 1) = DEPTH
  end;

