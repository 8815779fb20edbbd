-- ============================================================================
-- lsw_insert_loop.m : bank insert loop, issue and node walk
-- ============================================================================

-- One rule is one clk edge. Every memory read in a cycle captures the words
-- from before the writes at the same edge, as the register file macros do.

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  SETS       : 1;
  WAYS       : 2;
  LINES      : 3;
  SLOTS      : 3;
  NODES      : 3;

  -- Both switches are cleared by the negative runs to show the stale word.
  -- With I1 forwarding on, a closed entry's word is dropped, so any use of
  -- it would stop the run as a read of an undefined value.
  FWD_INSERT : true;
  FWD_ISSUE  : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  set_t   : 0..SETS-1;
  way_t   : 0..WAYS-1;
  line_t  : 0..LINES-1;
  slot_t  : 0..SLOTS-1;
  node_t  : 0..NODES-1;
  link_t  : 0..NODES;
  count_t : 1..NODES;
  depth_t : 0..SLOTS;
  input_t : 0..LINES;

  set_word_t : record
    line  : line_t;
    slot  : slot_t;
    head  : node_t;
    count : count_t;
  end;

  -- line and slot are checker fields, the link of the oldest node is NODES
  node_word_t : record
    link  : link_t;
    line  : line_t;
    slot  : slot_t;
  end;

  slot_state_t : enum { SLOT_FREE, SLOT_OPEN, SLOT_ISSUE, SLOT_TOP, SLOT_WALK };

-- ============================================================================
-- State
-- ============================================================================

var
  -- set array
  set_mem    : array [set_t] of array [way_t] of set_word_t;
  set_valid  : array [set_t] of array [way_t] of boolean;
  read_word  : array [way_t] of set_word_t;
  last_write : record
    valid : boolean;
    set   : set_t;
    way   : way_t;
    word  : set_word_t;
  end;

  -- insert loop
  i0         : record
    valid : boolean;
    line  : line_t;
  end;
  i1         : record
    valid  : boolean;
    line   : line_t;
    loaded : boolean;
  end;

  -- node store and free lists
  node_mem   : array [node_t] of node_word_t;
  node_free  : array [node_t] of boolean;
  slot_free  : array [slot_t] of boolean;

  -- slot table
  slot_way   : array [slot_t] of way_t;
  slot_set   : array [slot_t] of set_t;
  slot_head  : array [slot_t] of node_t;
  slot_count : array [slot_t] of count_t;

  -- issue queue and issue stage
  issue_q    : array [0..SLOTS-1] of slot_t;
  issue_n    : depth_t;
  credit     : boolean;
  issue      : record
    valid : boolean;
    slot  : slot_t;
  end;

  -- staging FIFO and granted lines in the top
  top_q      : array [0..SLOTS-1] of slot_t;
  top_n      : depth_t;
  granted    : depth_t;

  -- node walk
  walk       : record
    valid : boolean;
    slot  : slot_t;
    node  : node_t;
    left  : count_t;
  end;

  -- checker state
  slot_state : array [slot_t] of slot_state_t;
  slot_line  : array [slot_t] of line_t;
  slot_rank  : array [slot_t] of depth_t;

-- ============================================================================
-- Functions
-- ============================================================================

function line_set(line : line_t) : set_t;
begin
  return line % SETS;
end;

function open_groups() : depth_t;
var n : depth_t;
begin
  n := 0;
  for s : slot_t do
    if slot_state[s] = SLOT_OPEN then n := n + 1; end;
  end;
  return n;
end;

procedure clear_slot(s : slot_t);
begin
  slot_free[s]  := true;
  slot_state[s] := SLOT_FREE;
  undefine slot_way[s];
  undefine slot_set[s];
  undefine slot_head[s];
  undefine slot_count[s];
  undefine slot_line[s];
  undefine slot_rank[s];
end;

procedure pop(var q : array [0..SLOTS-1] of slot_t; var n : depth_t);
begin
  for i : 0..SLOTS-2 do
    if i + 1 < n then q[i] := q[i+1]; else undefine q[i]; end;
  end;
  undefine q[SLOTS-1];
  n := n - 1;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

ruleset input : input_t; take : boolean; ret : boolean do
rule "clk"
  (!take | granted < top_n) & (!ret | (granted > 0 & !walk.valid))
==>
var
  words      : array [way_t] of set_word_t;
  hit        : boolean;
  hit_way    : way_t;
  free_way   : boolean;
  new_way    : way_t;
  have_node  : boolean;
  new_node   : node_t;
  have_slot  : boolean;
  new_slot   : slot_t;
  i1_done    : boolean;
  i1_read    : boolean;
  i0_read    : boolean;
  issue_read : boolean;
  read_set   : set_t;
  write      : boolean;
  wr_set     : set_t;
  wr_way     : way_t;
  wr_word    : set_word_t;
  take_word  : set_word_t;
  s          : slot_t;
  n          : node_t;
begin
  write   := false;
  i1_done := false;
  undefine wr_set;
  undefine wr_way;
  undefine wr_word;

  -- I1 compare and allocate
  if i1.valid & i1.loaded then
    for w : way_t do
      words[w] := read_word[w];
      if FWD_INSERT & last_write.valid & last_write.set = line_set(i1.line)
         & last_write.way = w then
        words[w] := last_write.word;
      end;
    end;

    for w : way_t do
      if set_valid[line_set(i1.line)][w] then
        assert !isundefined(words[w].line) & words[w] = set_mem[line_set(i1.line)][w]
          "I1 compares a stale word";
      end;
    end;

    hit := false;
    free_way := false;
    for w : way_t do
      if set_valid[line_set(i1.line)][w] & words[w].line = i1.line then
        assert !hit "line open in two ways";
        hit := true;
        hit_way := w;
      end;
    end;
    for w : way_t do
      if !set_valid[line_set(i1.line)][w] & !free_way then
        free_way := true;
        new_way := w;
      end;
    end;
    have_node := false;
    for m : node_t do
      if node_free[m] & !have_node then have_node := true; new_node := m; end;
    end;
    have_slot := false;
    for t : slot_t do
      if slot_free[t] & !have_slot then have_slot := true; new_slot := t; end;
    end;

    if hit & have_node then
      s := words[hit_way].slot;
      assert slot_state[s] = SLOT_OPEN "tap joins a closed group";
      assert slot_line[s] = i1.line "tap joins a group of another line";
      node_free[new_node] := false;
      node_mem[new_node].link := words[hit_way].head;
      node_mem[new_node].line := i1.line;
      node_mem[new_node].slot := s;
      write   := true;
      wr_set  := line_set(i1.line);
      wr_way  := hit_way;
      wr_word := words[hit_way];
      wr_word.head  := new_node;
      wr_word.count := words[hit_way].count + 1;
      i1_done := true;
    elsif !hit & free_way & have_slot & have_node then
      node_free[new_node] := false;
      node_mem[new_node].link := NODES;
      node_mem[new_node].line := i1.line;
      node_mem[new_node].slot := new_slot;
      write   := true;
      wr_set  := line_set(i1.line);
      wr_way  := new_way;
      wr_word.line  := i1.line;
      wr_word.slot  := new_slot;
      wr_word.head  := new_node;
      wr_word.count := 1;
      slot_rank[new_slot]  := open_groups();
      slot_free[new_slot]  := false;
      slot_way[new_slot]   := new_way;
      slot_set[new_slot]   := line_set(i1.line);
      slot_state[new_slot] := SLOT_OPEN;
      slot_line[new_slot]  := i1.line;
      i1_done := true;
    end;
  end;

  -- Issue take: word of the read presented last cycle
  if issue.valid then
    s := issue.slot;
    take_word := read_word[slot_way[s]];
    if FWD_ISSUE & last_write.valid & last_write.set = slot_set[s]
       & last_write.way = slot_way[s] then
      take_word := last_write.word;
    end;
    assert set_valid[slot_set[s]][slot_way[s]] "issue of a closed entry";
    assert take_word.slot = s & take_word.line = slot_line[s]
      "issue takes the word of another group";
    assert take_word = set_mem[slot_set[s]][slot_way[s]]
      "issue takes a stale word";
    set_valid[slot_set[s]][slot_way[s]] := false;
    if FWD_INSERT then
      undefine set_mem[slot_set[s]][slot_way[s]];
    end;
    slot_head[s]  := take_word.head;
    slot_count[s] := take_word.count;
    slot_state[s] := SLOT_TOP;
    top_q[top_n]  := s;
    top_n := top_n + 1;
    issue.valid := false;
    undefine issue.slot;
  end;

  -- Read port: issue first, then the I1 reread, then I0
  issue_read := credit & issue_n > 0;
  i1_read    := !issue_read & i1.valid & !i1_done;
  i0_read    := !issue_read & !i1_read & i0.valid & (!i1.valid | i1_done);

  if issue_read then
    s := issue_q[0];
    assert slot_rank[s] = 0 "groups issue out of open order";
    for t : slot_t do
      if slot_state[t] = SLOT_OPEN & t != s then slot_rank[t] := slot_rank[t] - 1; end;
    end;
    pop(issue_q, issue_n);
    slot_state[s] := SLOT_ISSUE;
    undefine slot_rank[s];
    issue.valid := true;
    issue.slot  := s;
    credit      := false;
    read_set    := slot_set[s];
  elsif i1_read then
    read_set := line_set(i1.line);
  elsif i0_read then
    read_set := line_set(i0.line);
  end;

  if issue_read | i1_read | i0_read then
    for w : way_t do
      if isundefined(set_mem[read_set][w].line) then
        undefine read_word[w];
      else
        read_word[w] := set_mem[read_set][w];
      end;
    end;
  else
    undefine read_word;
  end;

  -- Set array write after the read at the same edge
  if write then
    set_mem[wr_set][wr_way] := wr_word;
    if wr_word.count = 1 then
      set_valid[wr_set][wr_way] := true;
      issue_q[issue_n] := wr_word.slot;
      issue_n := issue_n + 1;
    end;
    last_write.valid := true;
    last_write.set   := wr_set;
    last_write.way   := wr_way;
    last_write.word  := wr_word;
  else
    undefine last_write;
    last_write.valid := false;
  end;

  -- Insert pipeline advance
  if i1_done then
    undefine i1;
    i1.valid := false;
  end;
  if i1.valid then
    i1.loaded := i1_read;
  end;
  if i0_read then
    i1.valid  := true;
    i1.line   := i0.line;
    i1.loaded := true;
    undefine i0;
    i0.valid := false;
  end;
  if input != LINES & !i0.valid then
    i0.valid := true;
    i0.line  := input;
  end;

  -- Node walk: one node read a cycle
  if ret then
    s := top_q[0];
    pop(top_q, top_n);
    granted := granted - 1;
    slot_state[s] := SLOT_WALK;
    walk.valid := true;
    walk.slot  := s;
    walk.node  := slot_head[s];
    walk.left  := slot_count[s];
  end;
  if walk.valid then
    n := walk.node;
    assert !node_free[n] "walk reads a free node";
    assert node_mem[n].slot = walk.slot & node_mem[n].line = slot_line[walk.slot]
      "walk reads a node of another group";
    node_free[n] := true;
    if walk.left = 1 then
      assert node_mem[n].link = NODES "node count exceeds the list";
      clear_slot(walk.slot);
      undefine walk;
      walk.valid := false;
    else
      assert node_mem[n].link != NODES "list ends before the node count";
      walk.node := node_mem[n].link;
      walk.left := walk.left - 1;
    end;
    undefine node_mem[n];
  end;

  -- Top side: staging take returns the credit
  if take then
    assert !credit "credit returned twice";
    granted := granted + 1;
    credit  := true;
  end;
end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "rst_n"
begin
  undefine set_mem;
  undefine read_word;
  undefine last_write;
  last_write.valid := false;
  for s : set_t do
    for w : way_t do set_valid[s][w] := false; end;
  end;
  undefine i0;
  i0.valid := false;
  undefine i1;
  i1.valid := false;
  undefine node_mem;
  for m : node_t do node_free[m] := true; end;
  undefine slot_way;
  undefine slot_set;
  undefine slot_head;
  undefine slot_count;
  undefine slot_line;
  undefine slot_rank;
  for t : slot_t do
    slot_free[t]  := true;
    slot_state[t] := SLOT_FREE;
  end;
  undefine issue_q;
  issue_n := 0;
  credit  := true;
  undefine issue;
  issue.valid := false;
  undefine top_q;
  top_n   := 0;
  granted := 0;
  undefine walk;
  walk.valid := false;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

-- Every group found from the set array, the slot table and the walk, with
-- its list checked against its node count.
function lists_ok() : boolean;
var
  seen : array [node_t] of boolean;
  n    : link_t;
  k    : count_t;
  s    : slot_t;
begin
  for m : node_t do seen[m] := false; end;

  for st : set_t do
    for w : way_t do
      if set_valid[st][w] then
        s := set_mem[st][w].slot;
        if !(slot_state[s] = SLOT_OPEN | slot_state[s] = SLOT_ISSUE) then return false; end;
        if slot_line[s] != set_mem[st][w].line then return false; end;
        if slot_way[s] != w | slot_set[s] != st then return false; end;
        n := set_mem[st][w].head;
        for i : count_t do
          if i <= set_mem[st][w].count then
            if n = NODES then return false; end;
            if node_free[n] | seen[n] then return false; end;
            if node_mem[n].slot != s | node_mem[n].line != slot_line[s] then return false; end;
            seen[n] := true;
            n := node_mem[n].link;
          end;
        end;
        if n != NODES then return false; end;
      end;
    end;
  end;

  for t : slot_t do
    if slot_state[t] = SLOT_TOP | slot_state[t] = SLOT_WALK then
      if slot_state[t] = SLOT_TOP then
        n := slot_head[t];
        k := slot_count[t];
      else
        n := walk.node;
        k := walk.left;
      end;
      for i : count_t do
        if i <= k then
          if n = NODES then return false; end;
          if node_free[n] | seen[n] then return false; end;
          if node_mem[n].slot != t | node_mem[n].line != slot_line[t] then return false; end;
          seen[n] := true;
          n := node_mem[n].link;
        end;
      end;
      if n != NODES then return false; end;
    end;
  end;

  for m : node_t do
    if seen[m] = node_free[m] then return false; end;
  end;
  return true;
end;

function slots_ok() : boolean;
var
  held : 0..SLOTS * 4;
begin
  for t : slot_t do
    held := 0;
    for st : set_t do
      for w : way_t do
        if set_valid[st][w] & set_mem[st][w].slot = t then held := held + 1; end;
      end;
    end;
    for i : 0..SLOTS-1 do
      if i < issue_n then
        if issue_q[i] = t then held := held + 1; end;
      end;
      if i < top_n then
        if top_q[i] = t then held := held + 1; end;
      end;
    end;
    if issue.valid & issue.slot = t then held := held + 1; end;
    if walk.valid & walk.slot = t then held := held + 1; end;

    switch slot_state[t]
      case SLOT_FREE  : if !slot_free[t] | held != 0 then return false; end;
      case SLOT_OPEN  : if slot_free[t] | held != 2 then return false; end;
      case SLOT_ISSUE : if slot_free[t] | held != 2 then return false; end;
      case SLOT_TOP   : if slot_free[t] | held != 1 then return false; end;
      case SLOT_WALK  : if slot_free[t] | held != 1 then return false; end;
    end;
  end;
  return true;
end;

invariant "node held by exactly one group or free, count equals list length"
  lists_ok();

invariant "slot held by exactly one group or free"
  slots_ok();

invariant "line open at most once"
  forall st : set_t do forall a : way_t do forall b : way_t do
    (a != b & set_valid[st][a] & set_valid[st][b]) -> set_mem[st][a].line != set_mem[st][b].line
  end end end;

liveness "bank drains"
  !i0.valid & !i1.valid & !walk.valid & top_n = 0 & issue_n = 0 & !issue.valid;

-- ============================================================================
-- Cover points
-- ============================================================================

cover "issue read at the edge of an insert write"
  issue.valid & last_write.valid & last_write.set = slot_set[issue.slot]
  & last_write.way = slot_way[issue.slot];

cover "I1 word replaced by the previous write"
  i1.valid & i1.loaded & last_write.valid & last_write.set = line_set(i1.line);

cover "closed entry reopened by another line"
  exists s : slot_t do exists t : slot_t do
    slot_state[s] = SLOT_OPEN & slot_state[t] != SLOT_FREE & slot_state[t] != SLOT_OPEN
    & slot_way[s] = slot_way[t] & slot_set[s] = slot_set[t] & slot_line[s] != slot_line[t]
  end end;

cover "same line open again while its last group is out"
  exists s : slot_t do exists t : slot_t do
    s != t & slot_state[s] = SLOT_OPEN & slot_state[t] != SLOT_FREE & slot_state[t] != SLOT_OPEN
    & slot_line[s] = slot_line[t]
  end end;

cover "I1 stalls on a full set"
  i1.valid & !i1.loaded;
