-- sizes
const
  WAYS : 4;
  SET_ZERO_PAGES : 5;

  -- design rules, each set false by one variant run
  BYPASS : true;
  GAP_AFTER_START : true;
  GAP_ON_WRITE : true;
  RANK_PULL : true;

  -- POLICY at its reset value
  RANK_STORE_FILL : 2;
  RANK_LOAD_FILL : 0;
  RANK_LOAD_HIT : 0;
  RANK_STORE_HIT : 1;

type
  set_t : 0..1;
  way_t : 0..WAYS-1;
  rank_t : 0..WAYS-1;

  -- entry values, symmetric as well
  version_t : scalarset(2);

  -- set 0 holds SET_ZERO_PAGES pages, which are symmetric, and set 1 one
  tag_t : scalarset(SET_ZERO_PAGES);

  page_t : record
    set : set_t;
    tag : tag_t;
  end;

  operation_t : enum {
    NOP, LOOKUP_STORE, LOOKUP_LOAD, LOOKUP_FREE, FILL_STORE, FILL_LOAD
  };

  way_state_t : record
    valid : boolean;
    tag : tag_t;
    rank : rank_t;
  end;

  line_t : record
    ways : array[way_t] of way_state_t;
    entries : array[way_t] of version_t;
  end;

  result_t : record
    hit : boolean;
    entry : version_t;
  end;

  stage_t : record
    valid : boolean;
    operation : operation_t;
    page : page_t;
    version : version_t;
    line : line_t;
    hit : boolean;
    way : way_t;
    result : result_t;
  end;

var
  -- tag and data SRAMs, one line per set
  memory : array[set_t] of line_t;

  -- read issued (SRAM output next cycle), compared, updated
  read_stage : stage_t;
  compare_stage : stage_t;
  update_stage : stage_t;

  -- the same cache with each operation applied whole, in start order
  sequential : array[set_t] of line_t;

function set_of(p : page_t) : set_t;
begin
  return p.set;
end;

function writes(s : stage_t) : boolean;
begin
  return s.valid & s.operation != NOP;
end;

function is_fill(o : operation_t) : boolean;
begin
  return o = FILL_STORE | o = FILL_LOAD;
end;

function ranks_permutation(l : line_t) : boolean;
begin
  return forall r : rank_t do
    exists w : way_t do l.ways[w].rank = r end
  end;
end;

function same_version(a : version_t; b : version_t) : boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  end;
  return a = b;
end;

function same_tag(a : way_state_t; b : way_state_t) : boolean;
begin
  if isundefined(a.tag) | isundefined(b.tag) then
    return isundefined(a.tag) & isundefined(b.tag);
  end;
  return a.tag = b.tag;
end;

function matches(x : way_state_t; p : page_t) : boolean;
begin
  if p.set = 1 then
    return x.valid;
  end;
  return x.valid & x.tag = p.tag;
end;

function filled(x : way_state_t; p : page_t) : way_state_t;
var y : way_state_t;
begin
  y := x;
  y.valid := true;
  undefine y.tag;
  if p.set = 0 then
    y.tag := p.tag;
  end;
  return y;
end;

procedure copy_version(var a : version_t; b : version_t);
begin
  if isundefined(b) then
    undefine a;
  else
    a := b;
  end;
end;

function line_equal(a : line_t; b : line_t) : boolean;
begin
  return forall w : way_t do
    a.ways[w].valid = b.ways[w].valid & a.ways[w].rank = b.ways[w].rank
    & (a.ways[w].valid
       -> (same_tag(a.ways[w], b.ways[w])
           & same_version(a.entries[w], b.entries[w])))
  end;
end;

function result_equal(a : result_t; b : result_t) : boolean;
begin
  return a.hit = b.hit & same_version(a.entry, b.entry);
end;

function hit_way(l : line_t; p : page_t) : 0..WAYS;
var found : 0..WAYS;
begin
  found := WAYS;
  for w : way_t do
    if found = WAYS & matches(l.ways[w], p) then
      found := w;
    end;
  end;
  return found;
end;

function insert_way(l : line_t) : way_t;
var found : 0..WAYS;
begin
  found := WAYS;
  for w : way_t do
    if found = WAYS & !l.ways[w].valid then
      found := w;
    end;
  end;
  if found = WAYS then
    for w : way_t do
      if l.ways[w].rank = WAYS - 1 then
        found := w;
      end;
    end;
  end;
  return found;
end;

function target_rank(o : operation_t; hit : boolean) : rank_t;
begin
  switch o
  case LOOKUP_STORE:
    return RANK_STORE_HIT;
  case LOOKUP_LOAD:
    return RANK_LOAD_HIT;
  case FILL_STORE:
    return RANK_STORE_FILL;
  case FILL_LOAD:
    return RANK_LOAD_FILL;
  else
    return WAYS - 1;
  end;
end;

-- rank move as the RTL computes it, the ways between both ranks stepping by one
procedure move_rank(var l : line_t; w : way_t; k : rank_t);
var j : rank_t;
begin
  j := l.ways[w].rank;
  for x : way_t do
    if x != w then
      if k < j & l.ways[x].rank >= k & l.ways[x].rank < j then
        l.ways[x].rank := l.ways[x].rank + 1;
      elsif RANK_PULL & k > j & l.ways[x].rank > j & l.ways[x].rank <= k then
        l.ways[x].rank := l.ways[x].rank - 1;
      end;
    end;
  end;
  l.ways[w].rank := k;
end;

-- rank move on a recency list, taking the way out and inserting it at k
procedure move_in_list(var l : line_t; w : way_t; k : rank_t);
var order : array[rank_t] of way_t;
    rest : array[0..WAYS-2] of way_t;
    n : 0..WAYS-1;
    i : 0..WAYS-1;
begin
  for r : rank_t do
    for x : way_t do
      if l.ways[x].rank = r then
        order[r] := x;
      end;
    end;
  end;
  n := 0;
  for r : rank_t do
    if order[r] != w then
      rest[n] := order[r];
      if n < WAYS - 2 then
        n := n + 1;
      end;
    end;
  end;
  i := 0;
  for r : rank_t do
    if r = k then
      l.ways[w].rank := r;
    else
      l.ways[rest[i]].rank := r;
      if i < WAYS - 2 then
        i := i + 1;
      end;
    end;
  end;
end;

-- one operation applied whole, for the sequential cache
procedure apply(var l : line_t; o : operation_t; p : page_t; v : version_t;
                var result : result_t);
var w : 0..WAYS;
begin
  undefine result;
  w := hit_way(l, p);
  result.hit := w < WAYS;
  switch o
  case LOOKUP_STORE, LOOKUP_LOAD, LOOKUP_FREE:
    if w < WAYS then
      copy_version(result.entry, l.entries[w]);
      if o = LOOKUP_FREE then
        l.ways[w].valid := false;
        undefine l.ways[w].tag;
        undefine l.entries[w];
      end;
      move_in_list(l, w, target_rank(o, true));
    end;
  case FILL_STORE, FILL_LOAD:
    if w < WAYS then
      copy_version(l.entries[w], v);
    else
      w := insert_way(l);
      l.ways[w] := filled(l.ways[w], p);
      copy_version(l.entries[w], v);
      move_in_list(l, w, target_rank(o, false));
    end;
  else
  end;
end;

procedure check_rank_moves();
var l : line_t;
    m : line_t;
    r : array[way_t] of rank_t;
    distinct : boolean;
begin
  undefine l;
  for a : rank_t do for b : rank_t do for c : rank_t do for d : rank_t do
    r[0] := a;
    r[1] := b;
    r[2] := c;
    r[3] := d;
    distinct := forall x : way_t do forall y : way_t do
      x != y -> r[x] != r[y] end end;
    if distinct then
      for w : way_t do
        for k : rank_t do
          for x : way_t do
            l.ways[x].valid := false;
            l.ways[x].rank := r[x];
          end;
          m := l;
          move_rank(l, w, k);
          move_in_list(m, w, k);
          assert ranks_permutation(l) "rank move keeps a permutation";
          assert line_equal(l, m) "rank move equals the recency list move";
        end;
      end;
    end;
  end; end; end; end;
end;

-- one clock cycle of the lookup pipeline
procedure cycle(start : boolean; o : operation_t; p : page_t; v : version_t);
var output : line_t;
    seen : line_t;
    expected : line_t;
    result : result_t;
    next_read : stage_t;
    next_compare : stage_t;
    next_update : stage_t;
    w : 0..WAYS;
begin
  undefine next_read;
  undefine next_compare;
  undefine next_update;
  next_read.valid := false;
  next_compare.valid := false;
  next_update.valid := false;

  -- read in t
  if start & o != NOP then
    output := memory[set_of(p)];
  end;

  -- write in t + 3
  if writes(update_stage) then
    alias s : update_stage do
      expected := sequential[set_of(s.page)];
      apply(expected, s.operation, s.page, s.version, result);
      assert ranks_permutation(s.line) "ranks stay a permutation";
      assert line_equal(s.line, expected)
        "operation writes the line of the sequential cache";
      assert result_equal(s.result, result)
        "operation returns the result of the sequential cache";
      sequential[set_of(s.page)] := expected;
      memory[set_of(s.page)] := s.line;
    end;
  end;

  -- select and update in t + 2
  if compare_stage.valid then
    alias s : compare_stage do
      next_update := s;
      undefine next_update.hit;
      undefine next_update.way;
      undefine next_update.result;
      if s.operation != NOP then
        alias l : next_update.line do
          next_update.result.hit := s.hit;
          switch s.operation
          case LOOKUP_STORE, LOOKUP_LOAD, LOOKUP_FREE:
            if s.hit then
              copy_version(next_update.result.entry, l.entries[s.way]);
              if s.operation = LOOKUP_FREE then
                l.ways[s.way].valid := false;
                undefine l.ways[s.way].tag;
                undefine l.entries[s.way];
              end;
              move_rank(l, s.way, target_rank(s.operation, true));
            end;
          case FILL_STORE, FILL_LOAD:
            copy_version(l.entries[s.way], s.version);
            if !s.hit then
              l.ways[s.way] := filled(l.ways[s.way], s.page);
              move_rank(l, s.way, target_rank(s.operation, false));
            end;
          end;
        end;
      end;
    end;
  end;

  -- compare in t + 1, taking the lines being written on a set match
  if read_stage.valid then
    alias s : read_stage do
      next_compare := s;
      if s.operation != NOP then
        seen := s.line;
        if BYPASS & writes(update_stage)
           & set_of(update_stage.page) = set_of(s.page) then
          seen := update_stage.line;
        end;
        if !compare_stage.valid then
          assert line_equal(seen, sequential[set_of(s.page)])
            "operation sees the line of the sequential cache";
        end;
        next_compare.line := seen;
        w := hit_way(seen, s.page);
        next_compare.hit := w < WAYS;
        if w < WAYS then
          next_compare.way := w;
        elsif is_fill(s.operation) then
          next_compare.way := insert_way(seen);
        end;
      end;
    end;
  end;

  if start then
    next_read.valid := true;
    next_read.operation := o;
    if o != NOP then
      next_read.page := p;
      next_read.line := output;
      if is_fill(o) then
        copy_version(next_read.version, v);
      end;
    end;
  end;

  read_stage := next_read;
  compare_stage := next_compare;
  update_stage := next_update;
end;

function may_start() : boolean;
begin
  return (!GAP_AFTER_START | !read_stage.valid)
       & (!GAP_ON_WRITE | !writes(update_stage));
end;

ruleset o : operation_t; t : tag_t do
  rule "cycle with a lookup in set 0"
    may_start() & o != NOP & !is_fill(o)
  ==>
  var p : page_t;
      v : version_t;
  begin
    undefine v;
    p.set := 0;
    p.tag := t;
    cycle(true, o, p, v);
  end;
end;

ruleset o : operation_t; t : tag_t; v : version_t do
  rule "cycle with a fill in set 0"
    may_start() & is_fill(o)
  ==>
  var p : page_t;
  begin
    p.set := 0;
    p.tag := t;
    cycle(true, o, p, v);
  end;
end;

-- set 1 only has to differ from set 0, so its fills write no entry value
ruleset o : operation_t do
  rule "cycle with a start in set 1"
    may_start()
  ==>
  var p : page_t;
      v : version_t;
  begin
    undefine v;
    p.set := 1;
    undefine p.tag;
    if o = NOP then
      undefine p;
    end;
    cycle(true, o, p, v);
  end;
end;

rule "cycle without a start"
  read_stage.valid | compare_stage.valid | update_stage.valid
==>
var p : page_t;
    v : version_t;
begin
  undefine p;
  undefine v;
  cycle(false, NOP, p, v);
end;

startstate
begin
  check_rank_moves();
  for s : set_t do
    undefine memory[s];
    for w : way_t do
      memory[s].ways[w].valid := false;
      memory[s].ways[w].rank := w;
    end;
  end;
  sequential := memory;
  undefine read_stage;
  undefine compare_stage;
  undefine update_stage;
  read_stage.valid := false;
  compare_stage.valid := false;
  update_stage.valid := false;
end;

invariant "ranks of every stored line are a permutation"
  forall s : set_t do ranks_permutation(memory[s]) end;

invariant "an idle pipeline holds the sequential cache"
  (!read_stage.valid & !compare_stage.valid & !update_stage.valid)
  -> forall s : set_t do line_equal(memory[s], sequential[s]) end;

-- reachability
cover "an operation takes the line being written"
  read_stage.valid & read_stage.operation != NOP & writes(update_stage)
  & set_of(update_stage.page) = set_of(read_stage.page);

cover "an operation on the other set reads the SRAM"
  read_stage.valid & read_stage.operation != NOP & writes(update_stage)
  & set_of(update_stage.page) != set_of(read_stage.page);

cover "a fill evicts a valid way"
  compare_stage.valid & is_fill(compare_stage.operation)
  & !compare_stage.hit & compare_stage.line.ways[compare_stage.way].valid;

cover "a fill takes an invalid way that is not at rank 3"
  compare_stage.valid & is_fill(compare_stage.operation)
  & !compare_stage.hit & !compare_stage.line.ways[compare_stage.way].valid
  & compare_stage.line.ways[compare_stage.way].rank != WAYS - 1;

cover "LOOKUP_FREE hits"
  compare_stage.valid & compare_stage.operation = LOOKUP_FREE
  & compare_stage.hit;
