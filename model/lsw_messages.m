-- ============================================================================
-- lsw_messages.m : request window message level, modes and rail loss
-- ============================================================================

-- One rule is one clk edge. Units act on the state before the edge in the
-- order written, so a unit further down sees what an earlier unit did in the
-- same cycle only where the hardware has a combinational path.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  TAGS   : 2;
  WAVES  : 2;
  LANES  : 2;
  LINES  : 3;
  BANKS  : 2;
  SLOTS  : 2;
  KMAX   : 2;
  FLIGHT : 4;

  -- rst_n reaches an empty block from anywhere, so the liveness run turns
  -- it off.
  RST_EVENT : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  tag_t    : 0..TAGS-1;
  wave_t   : 0..WAVES-1;
  lane_t   : 0..LANES-1;
  line_t   : 0..LINES-1;
  bank_t   : 0..BANKS-1;
  slot_t   : 0..SLOTS-1;
  node_t   : 0..KMAX-1;
  nodes_t  : 0..KMAX;
  texel_t  : 0..LINES;
  tags_t   : 0..TAGS;
  fdepth_t : 0..FLIGHT;
  offer_t  : 0..WAVES * LINES * LINES;

  mode_t   : enum { M_OFF, M_RESTART, M_DRAIN_ON, M_WIN, M_DRAIN_OFF, M_LOST };
  quad_t   : enum { Q_FREE, Q_WIN, Q_BYP };
  group_t  : enum { G_FREE, G_OPEN, G_STAGED, G_FLIGHT, G_WALK };
  event_t  : enum { E_NONE, E_CTRL, E_RAIL, E_PGOOD_FALL, E_RST };

  mask_t   : array [lane_t] of boolean;

  quad_rec : record
    state : quad_t;
    wave  : wave_t;
    line  : array [lane_t] of line_t;
    sent  : mask_t;
    done  : mask_t;
    texel : array [lane_t] of texel_t;
    ahead : tags_t;
    lost  : boolean;
  end;

  node_rec : record
    tag  : tag_t;
    mask : mask_t;
  end;

  group_rec : record
    state : group_t;
    line  : line_t;
    n     : nodes_t;
    node  : array [node_t] of node_rec;
  end;

  bank_rec : record
    group  : array [slot_t] of group_rec;
    open_q : array [slot_t] of slot_t;
    open_n : 0..SLOTS;
    credit : boolean;
    staged : boolean;
    stage  : slot_t;
    walk   : boolean;
    walk_s : slot_t;
    walk_i : node_t;
  end;

  request_rec : record
    gather : boolean;
    bank   : bank_t;
    slot   : slot_t;
    tag    : tag_t;
    stale  : boolean;
  end;

  word_rec : record
    valid : boolean;
    tag   : tag_t;
    mask  : mask_t;
    texel : texel_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- power control
  mode        : mode_t;
  ctrl        : boolean;
  rail        : boolean;
  sweep       : boolean;
  sweep_i     : tag_t;

  -- quads, release lists and front end
  quad        : array [tag_t] of quad_rec;
  wave_q      : array [wave_t] of array [tag_t] of tag_t;
  wave_n      : array [wave_t] of tags_t;
  front_q     : array [tag_t] of tag_t;
  front_n     : tags_t;
  bypass_q    : array [tag_t] of tag_t;
  bypass_n    : tags_t;
  egress_rr   : wave_t;

  -- banks
  bank        : array [bank_t] of bank_rec;

  -- L1 port
  arb_rr      : bank_t;
  gap         : 0..KMAX-1;
  flight      : array [0..FLIGHT-1] of request_rec;
  flight_n    : fdepth_t;
  ret         : boolean;
  ret_req     : request_rec;

  -- gather capture and the two discard stages
  pipe        : array [0..2] of word_rec;

-- ============================================================================
-- Functions
-- ============================================================================

function line_bank(line : line_t) : bank_t;
begin
  return line % BANKS;
end;

function window_on() : boolean;
begin
  return mode = M_WIN | mode = M_DRAIN_OFF;
end;

function block_empty() : boolean;
begin
  return forall t : tag_t do quad[t].state = Q_FREE end;
end;

function complete(t : tag_t) : boolean;
begin
  return forall l : lane_t do quad[t].done[l] end;
end;

function stale_lines() : boolean;
begin
  return exists i : 0..FLIGHT-1 do i < flight_n & flight[i].stale end
         | (ret & ret_req.stale);
end;

function ingress_open() : boolean;
begin
  return (mode = M_WIN | mode = M_OFF | mode = M_RESTART)
         & exists t : tag_t do quad[t].state = Q_FREE end;
end;

function request_ready() : boolean;
begin
  if gap > 0 then return false; end;
  if window_on() then
    return exists b : bank_t do bank[b].staged end;
  end;
  return bypass_n > 0;
end;

function gather_ready() : boolean;
begin
  return flight_n > 0 & flight[0].gather;
end;

function event_ok(e : event_t) : boolean;
begin
  switch e
    case E_NONE, E_CTRL : return true;
    case E_RST : return RST_EVENT;
    case E_RAIL :
      return (mode = M_OFF & rail) | (mode = M_RESTART & !rail);
    case E_PGOOD_FALL :
      return rail & mode != M_OFF & mode != M_LOST;
  end;
  return false;
end;

-- Lanes are symmetric, so only quads with lane 0 on the lower line are offered.
function lanes_sorted(v : 0..WAVES * LINES * LINES - 1) : boolean;
begin
  return (v / LINES) % LINES <= v % LINES;
end;

procedure clear_word(var w : word_rec);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_group(var g : group_rec);
begin
  undefine g;
  g.state := G_FREE;
  g.n     := 0;
end;

procedure clear_bank(b : bank_t);
begin
  for s : slot_t do clear_group(bank[b].group[s]); end;
  undefine bank[b].open_q;
  bank[b].open_n := 0;
  bank[b].credit := true;
  bank[b].staged := false;
  undefine bank[b].stage;
  bank[b].walk   := false;
  undefine bank[b].walk_s;
  undefine bank[b].walk_i;
end;

procedure clear_quad(t : tag_t);
begin
  undefine quad[t];
  quad[t].state := Q_FREE;
end;

procedure reset_block();
begin
  mode := M_OFF;
  ctrl := true;
  sweep := false;
  undefine sweep_i;
  for t : tag_t do clear_quad(t); end;
  undefine wave_q;
  for w : wave_t do wave_n[w] := 0; end;
  undefine front_q;
  front_n := 0;
  undefine bypass_q;
  bypass_n := 0;
  egress_rr := 0;
  for b : bank_t do clear_bank(b); end;
  arb_rr := 0;
  gap := 0;
  undefine flight;
  flight_n := 0;
  ret := false;
  undefine ret_req;
  for i : 0..2 do clear_word(pipe[i]); end;
end;

procedure pop_tag(var q : array [tag_t] of tag_t; var n : tags_t);
begin
  for i : tag_t do
    if i + 1 < n then q[i] := q[i+1]; else undefine q[i]; end;
  end;
  n := n - 1;
end;

procedure write_lane(t : tag_t; l : lane_t; x : texel_t);
begin
  assert !quad[t].done[l] "lane written twice";
  if x = LINES then
    assert quad[t].lost "zero texel without a rail loss";
  else
    assert x = quad[t].line[l] "texel from another line";
  end;
  quad[t].done[l]  := true;
  quad[t].texel[l] := x;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

ruleset offer : offer_t; gnt : boolean; rsp : boolean; event : event_t do
rule "clk"
  (offer = 0 | (ingress_open() & lanes_sorted(offer - 1))) & (!gnt | request_ready())
  & (!rsp | gather_ready()) & event_ok(event)
==>
var
  emitted  : boolean;
  bypass_w : boolean;
  b        : bank_t;
  s        : slot_t;
  t        : tag_t;
  w        : wave_t;
  r        : request_rec;
  found    : boolean;
  lane     : lane_t;
  mask     : mask_t;
  joined   : boolean;
  offer_v  : 0..WAVES * LINES * LINES - 1;
begin
  -- rst_n
  if event = E_RST then
    reset_block();
  else

  -- Gather writes: bypass return first, then the window word, then the sweep
  bypass_w := false;
  if ret & ret_req.gather then
    t := ret_req.tag;
    assert quad[t].state = Q_BYP "gather return without its quad";
    for l : lane_t do write_lane(t, l, quad[t].line[l]); end;
    bypass_w := true;
  end;
  if pipe[2].valid then
    t := pipe[2].tag;
    assert quad[t].state = Q_WIN "texel word without its quad";
    for l : lane_t do
      if pipe[2].mask[l] then write_lane(t, l, pipe[2].texel); end;
    end;
  end;
  if sweep & !bypass_w then
    t := sweep_i;
    if quad[t].state = Q_WIN then
      for l : lane_t do
        if !quad[t].done[l] then write_lane(t, l, LINES); end;
      end;
    end;
    if sweep_i = TAGS - 1 then
      sweep := false;
      undefine sweep_i;
    else
      sweep_i := sweep_i + 1;
    end;
  end;

  -- Gather stages and capture
  pipe[2] := pipe[1];
  pipe[1] := pipe[0];
  clear_word(pipe[0]);

  -- Node walks
  emitted := false;
  for k : bank_t do
    if bank[k].walk then
      assert !emitted "two banks present texels in one cycle";
      emitted := true;
      s := bank[k].walk_s;
      pipe[0].valid := true;
      pipe[0].tag   := bank[k].group[s].node[bank[k].walk_i].tag;
      pipe[0].mask  := bank[k].group[s].node[bank[k].walk_i].mask;
      pipe[0].texel := bank[k].group[s].line;
      if bank[k].walk_i + 1 = bank[k].group[s].n then
        clear_group(bank[k].group[s]);
        bank[k].walk := false;
        undefine bank[k].walk_s;
        undefine bank[k].walk_i;
      else
        bank[k].walk_i := bank[k].walk_i + 1;
      end;
    end;
  end;

  -- Line data, one cycle after its tag
  if ret & !ret_req.gather then
    if !ret_req.stale then
      assert window_on() "line return outside window mode";
      b := ret_req.bank;
      s := ret_req.slot;
      assert bank[b].group[s].state = G_FLIGHT "line return without its group";
      assert !bank[b].walk "line return while the walk is busy";
      bank[b].group[s].state := G_WALK;
      bank[b].walk   := true;
      bank[b].walk_s := s;
      bank[b].walk_i := 0;
    end;
  end;
  ret := false;
  undefine ret_req;

  -- Return tag: a line the cycle after its grant, a gather when the L1 likes
  if flight_n > 0 & (rsp | !flight[0].gather) then
    ret     := true;
    ret_req := flight[0];
    for i : 0..FLIGHT-2 do
      if i + 1 < flight_n then flight[i] := flight[i+1]; else undefine flight[i]; end;
    end;
    undefine flight[FLIGHT-1];
    flight_n := flight_n - 1;
  end;

  -- L1 request and grant
  if gap > 0 then
    gap := gap - 1;
  elsif gnt then
    undefine r;
    r.stale := false;
    if window_on() then
      if bank[arb_rr].staged then b := arb_rr; else b := 1 - arb_rr; end;
      s := bank[b].stage;
      r.gather := false;
      r.bank   := b;
      r.slot   := s;
      bank[b].group[s].state := G_FLIGHT;
      bank[b].staged := false;
      undefine bank[b].stage;
      bank[b].credit := true;
      gap    := bank[b].group[s].n - 1;
      arb_rr := 1 - b;
    else
      r.gather := true;
      r.tag    := bypass_q[0];
      pop_tag(bypass_q, bypass_n);
    end;
    assert flight_n < FLIGHT "L1 holds too many requests";
    flight[flight_n] := r;
    flight_n := flight_n + 1;
  end;

  -- Bank issue: oldest open line into the staging FIFO
  if window_on() then
    for k : bank_t do
      if bank[k].credit & !bank[k].staged & bank[k].open_n > 0 then
        s := bank[k].open_q[0];
        for i : slot_t do
          if i + 1 < bank[k].open_n then
            bank[k].open_q[i] := bank[k].open_q[i+1];
          else
            undefine bank[k].open_q[i];
          end;
        end;
        bank[k].open_n := bank[k].open_n - 1;
        bank[k].group[s].state := G_STAGED;
        bank[k].staged := true;
        bank[k].stage  := s;
        bank[k].credit := false;
      end;
    end;
  end;

  -- Merge, crossbar and insert: one entry a bank for the oldest quad
  if window_on() & front_n > 0 then
    t := front_q[0];
    for k : bank_t do
      found := false;
      for l : lane_t do
        if !found & !quad[t].sent[l] & line_bank(quad[t].line[l]) = k then
          found := true;
          lane  := l;
        end;
      end;
      if found then
        for l : lane_t do
          mask[l] := !quad[t].sent[l] & quad[t].line[l] = quad[t].line[lane];
        end;
        joined := false;
        for g : slot_t do
          if !joined & bank[k].group[g].state = G_OPEN
             & bank[k].group[g].line = quad[t].line[lane] then
            joined := true;
            bank[k].group[g].node[bank[k].group[g].n].tag  := t;
            bank[k].group[g].node[bank[k].group[g].n].mask := mask;
            bank[k].group[g].n := bank[k].group[g].n + 1;
          end;
        end;
        for g : slot_t do
          if !joined & bank[k].group[g].state = G_FREE then
            joined := true;
            bank[k].group[g].state := G_OPEN;
            bank[k].group[g].line  := quad[t].line[lane];
            bank[k].group[g].n     := 1;
            bank[k].group[g].node[0].tag  := t;
            bank[k].group[g].node[0].mask := mask;
            bank[k].open_q[bank[k].open_n] := g;
            bank[k].open_n := bank[k].open_n + 1;
          end;
        end;
        if joined then
          for l : lane_t do
            if mask[l] then quad[t].sent[l] := true; end;
          end;
        end;
      end;
    end;
    if forall l : lane_t do quad[t].sent[l] end then
      pop_tag(front_q, front_n);
    end;
  end;

  -- Egress: round robin among waves whose head is complete
  found := false;
  for i : wave_t do
    w := (egress_rr + i) % WAVES;
    if !found & wave_n[w] > 0 then
      if complete(wave_q[w][0]) then
        found := true;
        t := wave_q[w][0];
        assert quad[t].ahead = 0 "quad leaves ahead of an older quad of its wave";
        for l : lane_t do
          assert quad[t].texel[l] = quad[t].line[l]
                 | (quad[t].texel[l] = LINES & quad[t].lost) "quad leaves with a wrong texel";
        end;
        pop_tag(wave_q[w], wave_n[w]);
        for u : tag_t do
          if quad[u].state != Q_FREE & quad[u].wave = w & u != t then
            quad[u].ahead := quad[u].ahead - 1;
          end;
        end;
        clear_quad(t);
        egress_rr := (w + 1) % WAVES;
      end;
    end;
  end;

  -- Ingress: lowest free tag
  if offer > 0 then
    offer_v := offer - 1;
    found := false;
    for u : tag_t do
      if !found & quad[u].state = Q_FREE then found := true; t := u; end;
    end;
    w := offer_v / (LINES * LINES);
    quad[t].wave    := w;
    quad[t].line[0] := (offer_v / LINES) % LINES;
    quad[t].line[1] := offer_v % LINES;
    quad[t].lost    := false;
    quad[t].ahead   := wave_n[w];
    for l : lane_t do
      quad[t].sent[l] := false;
      quad[t].done[l] := false;
    end;
    wave_q[w][wave_n[w]] := t;
    wave_n[w] := wave_n[w] + 1;
    if mode = M_WIN then
      quad[t].state := Q_WIN;
      front_q[front_n] := t;
      front_n := front_n + 1;
    else
      quad[t].state := Q_BYP;
      bypass_q[bypass_n] := t;
      bypass_n := bypass_n + 1;
    end;
  end;

  -- Power control
  if event = E_CTRL then ctrl := !ctrl; end;

  if event = E_PGOOD_FALL then
    rail := false;
    if mode = M_RESTART then
      -- Nothing entered the window yet, so the restart starts over.
      mode := M_OFF;
    else
      mode  := M_LOST;
      sweep := true;
      sweep_i := 0;
      for i : 0..2 do clear_word(pipe[i]); end;
      for k : bank_t do clear_bank(k); end;
      undefine front_q;
      front_n := 0;
      for i : 0..FLIGHT-1 do
        if i < flight_n then
          if !flight[i].gather then flight[i].stale := true; end;
        end;
      end;
      if ret & !ret_req.gather then ret_req.stale := true; end;
      for u : tag_t do
        if quad[u].state = Q_WIN then quad[u].lost := true; end;
      end;
    end;
  else
    switch mode
      case M_WIN :
        if !ctrl then mode := M_DRAIN_OFF; end;
      case M_DRAIN_OFF :
        if block_empty() then
          for k : bank_t do
            assert bank[k].open_n = 0 & !bank[k].staged & !bank[k].walk
              "bank holds a line after the drain";
          end;
          mode := M_OFF;
        end;
      case M_OFF :
        if event = E_RAIL then
          rail := false;
        elsif ctrl then
          mode := M_RESTART;
        end;
      case M_RESTART :
        -- Line returns from before a rail loss are all back by now, because
        -- the L1 latency is shorter than the power-good wait.
        if event = E_RAIL then
          rail := true;
        elsif rail & !stale_lines() then
          mode := M_DRAIN_ON;
        end;
      case M_DRAIN_ON :
        if block_empty() then mode := M_WIN; end;
      case M_LOST :
        if !sweep then mode := M_OFF; end;
    end;
  end;

  end;
end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "rst_n"
begin
  rail := true;
  reset_block();
end;

-- ============================================================================
-- Invariants
-- ============================================================================

function tags_ok() : boolean;
var held : 0..TAGS * 2;
begin
  for t : tag_t do
    held := 0;
    for w : wave_t do
      for i : tag_t do
        if i < wave_n[w] then
          if wave_q[w][i] = t then held := held + 1; end;
        end;
      end;
    end;
    if quad[t].state = Q_FREE then
      if held != 0 then return false; end;
    else
      if held != 1 then return false; end;
    end;
  end;
  return true;
end;

function slots_ok() : boolean;
var held : 0..SLOTS + 4;
begin
  for b : bank_t do
    for s : slot_t do
      held := 0;
      for i : slot_t do
        if i < bank[b].open_n then
          if bank[b].open_q[i] = s then held := held + 1; end;
        end;
      end;
      if bank[b].staged & bank[b].stage = s then held := held + 1; end;
      for i : 0..FLIGHT-1 do
        if i < flight_n then
          if !flight[i].gather & !flight[i].stale & flight[i].bank = b & flight[i].slot = s then
            held := held + 1;
          end;
        end;
      end;
      if ret & !ret_req.gather & !ret_req.stale & ret_req.bank = b & ret_req.slot = s then
        held := held + 1;
      end;
      if bank[b].walk & bank[b].walk_s = s then held := held + 1; end;
      if bank[b].group[s].state = G_FREE then
        if held != 0 then return false; end;
      else
        if held != 1 then return false; end;
      end;
    end;
  end;
  return true;
end;

invariant "tag held by at most one quad"
  tags_ok();

invariant "slot held by at most one line"
  slots_ok();

invariant "open line held by at most one slot"
  forall b : bank_t do forall s : slot_t do forall u : slot_t do
    (s != u & bank[b].group[s].state = G_OPEN & bank[b].group[u].state = G_OPEN)
      -> bank[b].group[s].line != bank[b].group[u].line
  end end end;

invariant "window and bypass quads never overlap"
  !(exists t : tag_t do quad[t].state = Q_WIN & !quad[t].lost end
    & exists u : tag_t do quad[u].state = Q_BYP end);

liveness "every accepted quad leaves"
  RST_EVENT | block_empty();

-- ============================================================================
-- Cover points
-- ============================================================================

cover "tap joins an open group"
  exists b : bank_t do exists s : slot_t do bank[b].group[s].n = KMAX end end;

cover "line open again while its last group is out"
  exists b : bank_t do exists s : slot_t do exists u : slot_t do
    bank[b].group[s].state = G_OPEN & bank[b].group[u].state != G_FREE
    & bank[b].group[u].state != G_OPEN & bank[b].group[s].line = bank[b].group[u].line
  end end end;

cover "gap after a two-node line"
  gap > 0;

cover "late line return after a rail loss"
  ret & !ret_req.gather & ret_req.stale;

cover "zero texel leaves"
  exists t : tag_t do quad[t].state = Q_WIN & quad[t].lost
    & exists l : lane_t do quad[t].done[l] & quad[t].texel[l] = LINES end end;

cover "word discarded in the gather stages"
  mode = M_LOST & sweep & sweep_i = 0 & exists t : tag_t do quad[t].state = Q_WIN end;
