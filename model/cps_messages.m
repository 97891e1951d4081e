-- sizes
const
  PAGES : 2;
  SECTORS : 3;
  LIMIT : 2;
  TAGS : 3;
  WRITES : 8;
  LINK_LINES : 1;
  SPILL_LINES : 1;
  SPILL_MARK : 3;

  -- design rules, each set false by one variant run
  PUSH_AFTER_ACK : true;
  SUPPLY_WAIT : true;
  LINK_FILL_BEFORE_PUSH : true;
  FILL_BEFORE_DONE : true;
  CONFLICT_CHECK : true;
  TABLE_READ_WAIT : true;
  FREE_PUSH_AFTER_CLEAR : true;
  KEEP_CHAINS_ON_STT_ERROR : true;
  SKIP_FAILED_LINES : true;
  INIT_WAITS_FOR_SPILL : true;
  WAIT_FOR_FREE_LOOKUP : true;

  WID_STORE : 0;
  WID_SPILL : 1;
  WID_STORE_STT : 2;
  WID_FREE_STT : 3;

type
  page_t : scalarset(PAGES);
  sector_t : 0..SECTORS-1;
  tag_t : 0..TAGS-1;
  value_t : 1..1;
  need_t : 1..LIMIT;
  count_t : 1..LIMIT;
  index_t : 0..LIMIT-1;
  position_t : 0..LIMIT;
  acks_t : 0..2*LIMIT;
  write_id_t : 0..3;
  used_t : 0..2*SECTORS;
  delta_t : -LIMIT..LIMIT;
  line_t : 0..SPILL_LINES-1;

  opcode_t : enum { STORE, LOAD, FREE };
  status_t : enum { OK, ABSENT, NO_SECTOR, BUS_ERROR };
  read_t : enum { NO_READ, STT_READ, LINK_READ, DATA_READ };
  write_kind_t : enum { DATA_WRITE, LINK_WRITE, STT_WRITE, SPILL_WRITE };
  holder_t : enum { FREE_SUPPLY, COMMAND, PAGE, LOST };

  -- B and R responses; an error may or may not have changed DRAM
  answer_t : enum { OKAY, ERROR_LANDED, ERROR_DROPPED };

  phase_t : enum {
    STORE_QUEUED, STORE_TABLE, STORE_TAKE, STORE_WAIT,
    STORE_BACK, STORE_RETURN, STORE_COMMIT, STORE_FILL, STORE_CHAIN,
    LOAD_TABLE, LOAD_WALK, LOAD_READ,
    FREE_TABLE, FREE_WALK,
    FINISHED
  };

  entry_t : record
    valid : boolean;
    head : sector_t;
    count : count_t;
  end;

  content_t : record
    value : value_t;
    index : index_t;
  end;

  command_t : record
    active : boolean;
    opcode : opcode_t;
    page : page_t;
    value : value_t;
    need : need_t;
    status : status_t;
    phase : phase_t;
    hit : boolean;
    entry : entry_t;
    written : entry_t;
    chain : array[index_t] of sector_t;
    listed : position_t;
    position : position_t;
    acks : acks_t;
    delta : delta_t;
    table_write : boolean;
    page_in : boolean;
    read : read_t;
    table_fill : boolean;
    link_fill : boolean;
    link_fill_sector : sector_t;
    link_fill_next : sector_t;
  end;

  -- sent: the write's W beats have left
  write_t : record
    id : write_id_t;
    kind : write_kind_t;
    sent : boolean;
    tag : tag_t;
    sector : sector_t;
    line : line_t;
    page : page_t;
    content : content_t;
    next : sector_t;
    entry : entry_t;
  end;

  holding_t : record
    holder : holder_t;
    tag : tag_t;
    page : page_t;
  end;

var
  -- response table, oldest command in slot 0
  command : array[tag_t] of command_t;
  in_flight : 0..TAGS;

  -- translation cache, one set of one way for both pages
  cache_valid : boolean;
  cache_page : page_t;
  cache_entry : entry_t;

  -- link cache, direct-mapped on sector mod LINK_LINES
  link_cache : array[0..LINK_LINES-1] of record
    valid : boolean;
    sector : sector_t;
    next : sector_t;
  end;

  -- free stack: top registers, spill lines, failed-line record
  top : array[sector_t] of sector_t;
  top_level : 0..SECTORS;
  spill_count : 0..SPILL_LINES;
  spill_line : array[line_t] of sector_t;
  failed : array[line_t] of boolean;
  fill_reading : boolean;
  fresh_next : 0..SECTORS;
  lost_count : 0..SECTORS;

  -- one error response an epoch, a cut to bound the state space
  error_seen : boolean;

  -- DRAM tables
  stt : array[page_t] of entry_t;
  link : array[sector_t] of sector_t;
  data : array[sector_t] of content_t;
  spill_area : array[line_t] of sector_t;

  -- AXI4 writes in AW order, not yet answered
  writes : array[0..WRITES-1] of write_t;
  write_count : 0..WRITES;

  -- reference pages, as left by the last finished command on each
  stored : array[page_t] of boolean;
  stored_value : array[page_t] of value_t;
  stored_count : array[page_t] of count_t;
  holding : array[sector_t] of holding_t;

  -- reference sector use in command order, lost sectors included
  reference_used : used_t;

-- queries

function older(u : tag_t; t : tag_t) : boolean;
begin
  return command[u].active & u < t;
end;

function busy_page(p : page_t) : boolean;
begin
  return exists t : tag_t do
    command[t].active & command[t].phase != FINISHED & command[t].page = p
  end;
end;

function in_front(t : tag_t) : boolean;
begin
  return command[t].phase = STORE_QUEUED | command[t].phase = STORE_TABLE
       | command[t].phase = STORE_TAKE | command[t].phase = STORE_WAIT;
end;

function front_clear(t : tag_t) : boolean;
begin
  return forall u : tag_t do
    (older(u, t) & command[u].opcode = STORE) -> !in_front(u)
  end;
end;

function back_clear(t : tag_t) : boolean;
begin
  return forall u : tag_t do
    (older(u, t) & command[u].opcode = STORE) -> command[u].phase = FINISHED
  end;
end;

function reader_clear(t : tag_t) : boolean;
begin
  return forall u : tag_t do
    (older(u, t) & command[u].opcode = LOAD) -> command[u].phase = FINISHED
  end;
end;

function taking(t : tag_t) : boolean;
begin
  return (command[t].phase = STORE_TAKE | command[t].phase = STORE_WAIT)
       & command[t].listed < command[t].need;
end;

function supply_ready() : boolean;
begin
  return top_level > 0 | fresh_next < SECTORS;
end;

function supply_empty() : boolean;
begin
  return top_level = 0 & fresh_next = SECTORS & spill_count = 0;
end;

-- a command that will still push sectors once its writes are answered
function returns_pending(u : tag_t) : boolean;
begin
  alias c : command[u] do
    if !c.active | c.phase = FINISHED then
      return false;
    end;
    switch c.opcode
    case FREE:
      return (c.phase = FREE_TABLE & WAIT_FOR_FREE_LOOKUP)
           | (c.phase = FREE_WALK & c.status = OK);
    case STORE:
      if c.phase = STORE_BACK | c.phase = STORE_RETURN then
        return c.status != OK & c.listed > 0
             | c.status = OK & c.entry.valid;
      end;
      return ((c.phase = STORE_COMMIT | c.phase = STORE_FILL) & c.entry.valid)
           | c.phase = STORE_CHAIN;
    else
      return false;
    end;
  end;
end;

function returns_ahead(t : tag_t) : boolean;
begin
  return exists u : tag_t do older(u, t) & returns_pending(u) end;
end;

function on_top(s : sector_t) : boolean;
begin
  return exists i : sector_t do i < top_level & top[i] = s end;
end;

function in_spill(s : sector_t) : boolean;
begin
  return exists l : line_t do
    l < spill_count & !failed[l] & spill_line[l] = s
  end;
end;

function free_listed(s : sector_t) : boolean;
begin
  return s >= fresh_next | on_top(s) | in_spill(s);
end;

function write_outstanding(kind : write_kind_t) : boolean;
begin
  return exists i : 0..WRITES-1 do i < write_count & writes[i].kind = kind end;
end;

function link_write_outstanding(s : sector_t) : boolean;
begin
  return exists i : 0..WRITES-1 do
    i < write_count & writes[i].kind = LINK_WRITE & writes[i].sector = s
  end;
end;

function spill_write_outstanding(l : line_t) : boolean;
begin
  return exists i : 0..WRITES-1 do
    i < write_count & writes[i].kind = SPILL_WRITE & writes[i].line = l
  end;
end;

function link_hit(s : sector_t) : boolean;
begin
  return link_cache[s % LINK_LINES].valid
       & link_cache[s % LINK_LINES].sector = s;
end;

function entry_equal(a : entry_t; b : entry_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.head = b.head & a.count = b.count;
end;

function held_by_page(s : sector_t; p : page_t) : boolean;
begin
  return holding[s].holder = PAGE & holding[s].page = p;
end;

function held_by_command(s : sector_t; t : tag_t) : boolean;
begin
  return holding[s].holder = COMMAND & holding[s].tag = t;
end;

-- sectors named by a page's entry in DRAM
function in_chain(p : page_t; s : sector_t) : boolean;
begin
  if !stt[p].valid then
    return false;
  end;
  if stt[p].head = s then
    return true;
  end;
  return stt[p].count > 1 & !isundefined(link[stt[p].head])
       & link[stt[p].head] = s;
end;

function in_use_count() : 0..SECTORS;
var n : 0..SECTORS;
begin
  n := 0;
  for s : sector_t do
    if holding[s].holder = COMMAND | holding[s].holder = PAGE then
      n := n + 1;
    end;
  end;
  return n;
end;

function lost_held() : 0..SECTORS;
var n : 0..SECTORS;
begin
  n := 0;
  for s : sector_t do
    if holding[s].holder = LOST then
      n := n + 1;
    end;
  end;
  return n;
end;

function live_spill_lines() : 0..SPILL_LINES;
var n : 0..SPILL_LINES;
begin
  n := 0;
  for l : line_t do
    if l < spill_count & !failed[l] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- actions

-- W beats leave in AW order, so any write waits while a burst ahead of it
-- is still waiting for page input
procedure send_write_data();
var open : boolean;
begin
  open := false;
  for i : 0..WRITES-1 do
    if i < write_count & !writes[i].sent then
      if writes[i].kind = DATA_WRITE
         & (open | !command[writes[i].tag].page_in) then
        open := true;
      elsif !open then
        writes[i].sent := true;
      end;
    end;
  end;
end;

procedure issue_write(id : write_id_t; kind : write_kind_t; t : tag_t;
                      s : sector_t; p : page_t; c : content_t;
                      n : sector_t; e : entry_t);
var w : write_t;
begin
  undefine w;
  w.id := id;
  w.kind := kind;
  w.sent := false;
  w.tag := t;
  switch kind
  case DATA_WRITE:
    w.sector := s;
    w.content := c;
  case LINK_WRITE:
    w.sector := s;
    w.next := n;
  case STT_WRITE:
    w.page := p;
    w.entry := e;
  end;
  assert write_count < WRITES "write buffer of the model too small";
  writes[write_count] := w;
  write_count := write_count + 1;
  if kind = STT_WRITE then
    command[t].table_write := true;
  else
    command[t].acks := command[t].acks + 1;
  end;
  send_write_data();
end;

procedure lose_sector(s : sector_t);
begin
  holding[s].holder := LOST;
  undefine holding[s].tag;
  undefine holding[s].page;
  lost_count := lost_count + 1;
end;

procedure return_sector(s : sector_t);
begin
  assert holding[s].holder = COMMAND | holding[s].holder = PAGE
    "sector pushed twice";
  assert top_level < SECTORS "push into a full stack";
  top[top_level] := s;
  top_level := top_level + 1;
  holding[s].holder := FREE_SUPPLY;
  undefine holding[s].tag;
  undefine holding[s].page;
  undefine data[s];
  undefine link[s];
  if link_hit(s) then
    undefine link_cache[s % LINK_LINES];
    link_cache[s % LINK_LINES].valid := false;
  end;
end;

procedure finish(t : tag_t);
begin
  alias c : command[t] do
    assert forall u : tag_t do
      (older(u, t) & command[u].phase != FINISHED) -> command[u].page != c.page
    end "commands on one page finished out of order";
    c.phase := FINISHED;
    switch c.opcode
    case STORE:
      if c.status = OK then
        stored[c.page] := true;
        stored_value[c.page] := c.value;
        stored_count[c.page] := c.need;
        for s : sector_t do
          if held_by_command(s, t) then
            holding[s].holder := PAGE;
            holding[s].page := c.page;
            undefine holding[s].tag;
          end;
        end;
      end;
      undefine c.value;
    case LOAD:
      if c.status = OK then
        assert stored[c.page] & c.entry.count = stored_count[c.page]
          "LOAD found an entry that disagrees with the last STORE";
      else
        assert !stored[c.page] "LOAD of a stored page gave ABSENT";
      end;
    case FREE:
      if c.status = OK then
        assert stored[c.page] "FREE of an absent page found an entry";
        stored[c.page] := false;
        undefine stored_value[c.page];
        undefine stored_count[c.page];
      elsif c.status = ABSENT then
        assert !stored[c.page] "FREE of a stored page gave ABSENT";
      end;
    end;
    for s : sector_t do
      assert !held_by_command(s, t) "command finished holding a sector";
    end;
    if c.status != BUS_ERROR then
      c.delta := 0;
    end;
    if c.status = OK then
      switch c.opcode
      case STORE:
        c.delta := c.need;
        if c.entry.valid then
          c.delta := c.delta - c.entry.count;
        end;
      case FREE:
        c.delta := 0 - c.entry.count;
      else
      end;
    end;
    if c.status != NO_SECTOR then
      undefine c.need;
    end;
    if !c.table_fill then
      undefine c.entry;
      undefine c.page;
    end;
    undefine c.hit;
    undefine c.written;
    undefine c.chain;
    undefine c.listed;
    undefine c.position;
    undefine c.link_fill_sector;
    undefine c.link_fill_next;
  end;
end;

procedure start_walk(t : tag_t);
begin
  alias c : command[t] do
    undefine c.chain;
    c.chain[0] := c.entry.head;
    c.listed := 1;
    c.position := 0;
  end;
end;

procedure entry_known(t : tag_t);
var nothing : content_t;
    cleared : entry_t;
begin
  undefine nothing;
  undefine cleared;
  cleared.valid := false;
  alias c : command[t] do
    if c.opcode = LOAD then
      c.phase := LOAD_WALK;
      if c.entry.valid then
        start_walk(t);
      else
        c.status := ABSENT;
        c.phase := LOAD_READ;
      end;
    else
      c.phase := FREE_WALK;
      if c.entry.valid then
        issue_write(WID_FREE_STT, STT_WRITE, t, 0, c.page, nothing, 0,
                    cleared);
        start_walk(t);
      else
        c.status := ABSENT;
        finish(t);
      end;
    end;
  end;
end;

procedure hand_to_back(t : tag_t);
begin
  alias c : command[t] do
    if c.status != OK & !PUSH_AFTER_ACK then
      -- the variant returns a refused page's sectors and ends it at once
      for i : index_t do
        if i < c.listed then
          return_sector(c.chain[i]);
        end;
      end;
      c.listed := 0;
      c.acks := 0;
      finish(t);
    else
      c.phase := STORE_BACK;
    end;
  end;
end;

-- The entry in DRAM decides which chain the page keeps, and the model
-- counts the other one as lost. The slice cannot tell the two cases apart
-- and pushes neither chain, so a later FREE that finds the entry returns
-- the chain that it names.
procedure store_table_error(t : tag_t; landed : boolean);
begin
  alias c : command[t] do
    c.status := BUS_ERROR;
    c.table_write := false;
    if cache_valid & cache_page = c.page then
      cache_valid := false;
      undefine cache_page;
      undefine cache_entry;
    end;
    if KEEP_CHAINS_ON_STT_ERROR then
      for s : sector_t do
        if landed & held_by_page(s, c.page) then
          lose_sector(s);
        elsif held_by_command(s, t) then
          if landed then
            holding[s].holder := PAGE;
            holding[s].page := c.page;
            undefine holding[s].tag;
          else
            lose_sector(s);
          end;
        end;
      end;
      c.delta := c.need;
    else
      -- the variant keeps the release 1.0 rule and returns the new chain
      for i : index_t do
        if i < c.listed then
          return_sector(c.chain[i]);
        end;
      end;
      c.delta := 0;
    end;
    if landed then
      stored[c.page] := true;
      stored_value[c.page] := c.value;
      stored_count[c.page] := c.need;
    end;
    finish(t);
  end;
end;

procedure free_table_error(t : tag_t; landed : boolean);
begin
  alias c : command[t] do
    c.status := BUS_ERROR;
    c.table_write := false;
    c.delta := 0 - c.position;
    if landed then
      for s : sector_t do
        if held_by_page(s, c.page) then
          lose_sector(s);
        end;
      end;
      stored[c.page] := false;
      undefine stored_value[c.page];
      undefine stored_count[c.page];
    end;
  end;
end;

procedure initialize();
begin
  for t : tag_t do
    undefine command[t];
    command[t].active := false;
  end;
  in_flight := 0;
  cache_valid := false;
  undefine cache_page;
  undefine cache_entry;
  for l : 0..LINK_LINES-1 do
    undefine link_cache[l];
    link_cache[l].valid := false;
  end;
  undefine top;
  top_level := 0;
  spill_count := 0;
  undefine spill_line;
  for l : line_t do
    failed[l] := false;
  end;
  fill_reading := false;
  fresh_next := 0;
  lost_count := 0;
  error_seen := false;
  for p : page_t do
    undefine stt[p];
    stt[p].valid := false;
    stored[p] := false;
    undefine stored_value[p];
    undefine stored_count[p];
  end;
  undefine link;
  undefine data;
  undefine spill_area;
  for s : sector_t do
    undefine holding[s];
    holding[s].holder := FREE_SUPPLY;
  end;
  reference_used := 0;
end;

-- command front end

-- the command register's wait on a page conflict is folded into the
-- issue, because it only delays the commands behind it

procedure issue(o : opcode_t; p : page_t; v : value_t; n : need_t);
var t : tag_t;
    hit : boolean;
begin
  t := in_flight;
  in_flight := in_flight + 1;
  hit := cache_valid & cache_page = p;
  alias c : command[t] do
    undefine c;
    c.active := true;
    c.opcode := o;
    c.page := p;
    c.status := OK;
    c.acks := 0;
    c.table_write := false;
    c.read := NO_READ;
    if o = STORE then
      c.page_in := false;
    end;
    c.table_fill := false;
    c.link_fill := false;
    if hit then
      c.entry := cache_entry;
    end;
    switch o
    case STORE:
      c.value := v;
      c.need := n;
      c.hit := hit;
      c.phase := STORE_QUEUED;
    case LOAD:
      if hit then
        entry_known(t);
      else
        c.phase := LOAD_TABLE;
      end;
    case FREE:
      if hit then
        cache_valid := false;
        undefine cache_page;
        undefine cache_entry;
        entry_known(t);
      else
        c.phase := FREE_TABLE;
      end;
    end;
  end;
end;

ruleset p : page_t; v : value_t; n : need_t do
  rule "STORE issued"
    in_flight < TAGS & (!CONFLICT_CHECK | !busy_page(p))
  ==>
  begin
    issue(STORE, p, v, n);
  end;
end;

-- Pages outside the model share the link cache's line. Taking it from
-- them only at the issue of a walk is a cut to bound the state space.
ruleset p : page_t; o : opcode_t; evict : boolean do
  rule "LOAD or FREE issued"
    o != STORE & in_flight < TAGS
    & (!CONFLICT_CHECK | !busy_page(p))
    & (!evict | link_cache[0].valid)
  ==>
  var v : value_t;
      n : need_t;
  begin
    undefine v;
    undefine n;
    if evict then
      undefine link_cache[0];
      link_cache[0].valid := false;
    end;
    issue(o, p, v, n);
  end;
end;

-- Responses leave in command order by the construction of the table. The
-- table shifts down at each response, so that the slot of a command gives
-- its age and states that differ only by a rotation of the tags are one.
rule "response"
  in_flight > 0 & command[0].phase = FINISHED & !command[0].table_fill
==>
begin
  alias c : command[0] do
    if c.status = NO_SECTOR then
      assert SECTORS - reference_used < c.need
        "NO_SECTOR although earlier commands left enough sectors";
    end;
    reference_used := reference_used + c.delta;
  end;
  for t : tag_t do
    if t + 1 < TAGS then
      command[t] := command[t + 1];
    end;
  end;
  undefine command[TAGS - 1];
  command[TAGS - 1].active := false;
  in_flight := in_flight - 1;
  for s : sector_t do
    if holding[s].holder = COMMAND then
      holding[s].tag := holding[s].tag - 1;
    end;
  end;
  for i : 0..WRITES-1 do
    if i < write_count & !isundefined(writes[i].tag) then
      if writes[i].tag = 0 then
        -- only a variant responds with writes left, and its page is taken
        -- as arrived
        writes[i].sent := true;
        undefine writes[i].tag;
      else
        writes[i].tag := writes[i].tag - 1;
      end;
    end;
  end;
  send_write_data();
end;

-- INIT

-- software clears the STT region before INIT, and the model forgets the
-- other tables
rule "INIT"
  in_flight = 0
  & (!INIT_WAITS_FOR_SPILL
     | (!write_outstanding(SPILL_WRITE) & !fill_reading))
==>
begin
  initialize();
end;

-- store engine

ruleset t : tag_t do
  rule "store front starts"
    command[t].active & command[t].phase = STORE_QUEUED & front_clear(t)
    & (command[t].hit | !TABLE_READ_WAIT | !write_outstanding(STT_WRITE))
  ==>
  begin
    alias c : command[t] do
      c.listed := 0;
      if c.hit then
        c.phase := STORE_TAKE;
      else
        c.read := STT_READ;
        c.phase := STORE_TABLE;
      end;
      undefine c.hit;
    end;
  end;

  rule "store takes a sector"
    command[t].active & taking(t) & supply_ready()
  ==>
  var s : sector_t;
      nothing : content_t;
      content : content_t;
      empty : entry_t;
  begin
    undefine nothing;
    undefine empty;
    if top_level > 0 then
      top_level := top_level - 1;
      s := top[top_level];
      undefine top[top_level];
    else
      s := fresh_next;
      fresh_next := fresh_next + 1;
    end;
    assert holding[s].holder = FREE_SUPPLY "supply gave a sector that is held";
    holding[s].holder := COMMAND;
    holding[s].tag := t;
    alias c : command[t] do
      content.value := c.value;
      content.index := c.listed;
      issue_write(WID_STORE, DATA_WRITE, t, s, c.page, content, 0, empty);
      if c.listed > 0 then
        issue_write(WID_STORE, LINK_WRITE, t, c.chain[c.listed - 1], c.page,
                    nothing, s, empty);
        link_cache[c.chain[c.listed - 1] % LINK_LINES].valid := true;
        link_cache[c.chain[c.listed - 1] % LINK_LINES].sector
          := c.chain[c.listed - 1];
        link_cache[c.chain[c.listed - 1] % LINK_LINES].next := s;
      end;
      c.chain[c.listed] := s;
      c.listed := c.listed + 1;
      c.phase := STORE_TAKE;
      if c.listed = c.need then
        hand_to_back(t);
      end;
    end;
  end;

  rule "store finds the supply empty"
    command[t].active & taking(t) & supply_empty()
    & command[t].phase = STORE_TAKE
  ==>
  begin
    alias c : command[t] do
      if SUPPLY_WAIT & returns_ahead(t) then
        c.phase := STORE_WAIT;
      else
        c.status := NO_SECTOR;
        hand_to_back(t);
      end;
    end;
  end;

  rule "store gives up"
    command[t].active & command[t].phase = STORE_WAIT
    & supply_empty() & !returns_ahead(t)
  ==>
  begin
    alias c : command[t] do
      c.status := NO_SECTOR;
      hand_to_back(t);
    end;
  end;

  rule "store back stage takes the page"
    command[t].active & command[t].phase = STORE_BACK
    & command[t].acks = 0 & back_clear(t)
  ==>
  var nothing : content_t;
  begin
    undefine nothing;
    alias c : command[t] do
      if c.status != OK & c.listed = 0 then
        finish(t);
      elsif c.status != OK then
        c.position := 0;
        c.phase := STORE_RETURN;
      else
        c.written.valid := true;
        c.written.head := c.chain[0];
        c.written.count := c.need;
        issue_write(WID_STORE_STT, STT_WRITE, t, 0, c.page, nothing, 0,
                    c.written);
        c.phase := STORE_COMMIT;
      end;
    end;
  end;

  rule "store returns a sector"
    command[t].active & command[t].phase = STORE_RETURN
  ==>
  begin
    alias c : command[t] do
      assert held_by_command(c.chain[c.position], t)
        "refused STORE returns a sector it does not hold";
      return_sector(c.chain[c.position]);
      c.position := c.position + 1;
      if c.position = c.listed then
        finish(t);
      end;
    end;
  end;

end;

-- load engine

ruleset t : tag_t do
  rule "table read issued"
    command[t].active
    & (command[t].phase = LOAD_TABLE | command[t].phase = FREE_TABLE)
    & command[t].read = NO_READ & isundefined(command[t].entry.valid)
    & (!TABLE_READ_WAIT | !write_outstanding(STT_WRITE))
  ==>
  begin
    command[t].read := STT_READ;
  end;

  -- chain walk of LOAD, FREE and a STORE's old chain
  rule "walk looks up a link"
    command[t].active
    & (command[t].phase = LOAD_WALK | command[t].phase = FREE_WALK
       | command[t].phase = STORE_CHAIN)
    & command[t].status = OK
    & !isundefined(command[t].listed)
    & command[t].listed < command[t].entry.count
    & command[t].read = NO_READ & !command[t].link_fill
    & (link_hit(command[t].chain[command[t].listed - 1])
       | !TABLE_READ_WAIT | !write_outstanding(LINK_WRITE))
  ==>
  var s : sector_t;
  begin
    alias c : command[t] do
      s := c.chain[c.listed - 1];
      if link_hit(s) then
        assert held_by_page(link_cache[s % LINK_LINES].next, c.page)
          "link cache leads out of the page's chain";
        c.chain[c.listed] := link_cache[s % LINK_LINES].next;
        c.listed := c.listed + 1;
      else
        c.read := LINK_READ;
      end;
    end;
  end;

  -- a FREE pushes only once its clear is answered OKAY
  rule "walk returns a sector"
    command[t].active
    & (command[t].phase = FREE_WALK | command[t].phase = STORE_CHAIN)
    & command[t].status = OK
    & (command[t].phase = STORE_CHAIN | !FREE_PUSH_AFTER_CLEAR
       | !command[t].table_write)
    & !isundefined(command[t].listed)
    & command[t].position < command[t].entry.count
    & (command[t].position + 1 < command[t].listed
       | command[t].listed = command[t].entry.count)
    & (!LINK_FILL_BEFORE_PUSH | !command[t].link_fill
       | command[t].link_fill_sector != command[t].chain[command[t].position])
  ==>
  begin
    alias c : command[t] do
      assert held_by_page(c.chain[c.position], c.page)
        "walk returns a sector outside the page's chain";
      return_sector(c.chain[c.position]);
      c.position := c.position + 1;
    end;
  end;

  rule "walk ends"
    command[t].active
    & (command[t].phase = FREE_WALK | command[t].phase = STORE_CHAIN)
    & !isundefined(command[t].listed)
    & ((command[t].position = command[t].entry.count
        & !command[t].table_write)
       | command[t].status = BUS_ERROR)
    & command[t].read = NO_READ & !command[t].link_fill
  ==>
  begin
    finish(t);
  end;

  rule "load walk ends"
    command[t].active & command[t].phase = LOAD_WALK
    & !isundefined(command[t].listed)
    & command[t].listed = command[t].entry.count
    & !command[t].link_fill
  ==>
  begin
    command[t].phase := LOAD_READ;
  end;

  -- sector reader, LOADs in command order
  -- the sector bursts of one page are read in one step
  rule "sector reads issued"
    command[t].active & command[t].phase = LOAD_READ
    & command[t].status = OK & command[t].read = NO_READ
    & command[t].position < command[t].entry.count & reader_clear(t)
  ==>
  begin
    command[t].read := DATA_READ;
  end;

  rule "load page ends"
    command[t].active & command[t].phase = LOAD_READ
    & command[t].read = NO_READ
    & (command[t].status != OK | command[t].position = command[t].entry.count)
    & (!FILL_BEFORE_DONE | !command[t].table_fill)
  ==>
  begin
    finish(t);
  end;
end;

-- caches

ruleset t : tag_t do
  rule "translation cache fill"
    command[t].active & command[t].table_fill
  ==>
  begin
    alias c : command[t] do
      cache_valid := true;
      cache_page := c.page;
      c.table_fill := false;
      if c.opcode = STORE then
        cache_entry := c.written;
        if c.entry.valid then
          start_walk(t);
          c.phase := STORE_CHAIN;
        else
          finish(t);
        end;
      else
        cache_entry := c.entry;
      end;
    end;
  end;

  rule "link cache fill"
    command[t].active & command[t].link_fill
  ==>
  begin
    alias c : command[t] do
      alias line : link_cache[c.link_fill_sector % LINK_LINES] do
        line.valid := true;
        line.sector := c.link_fill_sector;
        line.next := c.link_fill_next;
      end;
      c.link_fill := false;
      undefine c.link_fill_sector;
      undefine c.link_fill_next;
    end;
  end;
end;

-- free stack spill and fill

rule "free stack spills"
  top_level >= SPILL_MARK & spill_count < SPILL_LINES & !fill_reading
 
==>
var w : write_t;
begin
  undefine w;
  w.id := WID_SPILL;
  w.kind := SPILL_WRITE;
  w.sent := false;
  w.line := spill_count;
  w.sector := top[0];
  spill_line[spill_count] := top[0];
  spill_count := spill_count + 1;
  for i : sector_t do
    if i + 1 < top_level then
      top[i] := top[i + 1];
    end;
  end;
  top_level := top_level - 1;
  undefine top[top_level];
  assert write_count < WRITES "write buffer of the model too small";
  writes[write_count] := w;
  write_count := write_count + 1;
  send_write_data();
end;

-- a fill reads the line spilled last, after that line's B response
rule "free stack fills"
  top_level = 0 & spill_count > 0 & !fill_reading
  & !spill_write_outstanding(spill_count - 1)
==>
begin
  if SKIP_FAILED_LINES & failed[spill_count - 1] then
    failed[spill_count - 1] := false;
    undefine spill_line[spill_count - 1];
    spill_count := spill_count - 1;
  else
    fill_reading := true;
  end;
end;

ruleset a : answer_t do
  rule "fill returns"
    fill_reading & (a = OKAY | (a = ERROR_DROPPED & !error_seen))
  ==>
  var l : line_t;
  begin
    l := spill_count - 1;
    if a = OKAY then
      assert !isundefined(spill_area[l]) & !isundefined(spill_line[l])
             & spill_area[l] = spill_line[l]
        "fill returned a pointer that was never spilled";
      top[top_level] := spill_area[l];
      top_level := top_level + 1;
    else
      -- a failed fill is dropped and its pointer lost until INIT
      error_seen := true;
      lose_sector(spill_line[l]);
      reference_used := reference_used + 1;
    end;
    failed[l] := false;
    undefine spill_line[l];
    undefine spill_area[l];
    spill_count := spill_count - 1;
    fill_reading := false;
  end;
end;

-- AXI4 slave

-- Pages arrive in STORE command order, and the host can hold one back.
-- A page that arrives before its first burst only changes when the burst
-- can start, so the model lets it arrive once a burst waits for it.
ruleset t : tag_t do
  rule "page input arrives"
    command[t].active & command[t].opcode = STORE & !command[t].page_in
    & exists i : 0..WRITES-1 do
        i < write_count & writes[i].kind = DATA_WRITE & !writes[i].sent
        & writes[i].tag = t
      end
    & forall u : tag_t do
        (older(u, t) & command[u].opcode = STORE) -> command[u].page_in
      end
  ==>
  begin
    command[t].page_in := true;
    send_write_data();
  end;
end;

-- B responses in order per ID and in any order across IDs. A table
-- write's B goes to the slot that issued it, but the store engine only
-- counts the B responses of its sector and link writes, so each one goes
-- to the oldest page still waiting on that ID. STT and spill writes can
-- be answered with an error.
ruleset i : 0..WRITES-1; a : answer_t do
  rule "write answered"
    i < write_count & writes[i].sent
    & (a = OKAY
       | (!error_seen
          & (writes[i].kind = STT_WRITE
             | (writes[i].kind = SPILL_WRITE & a = ERROR_DROPPED))))
    & forall j : 0..WRITES-1 do j < i -> writes[j].id != writes[i].id end
  ==>
  var found : boolean;
      u : tag_t;
  begin
    found := false;
    if a != OKAY then
      error_seen := true;
    end;
    alias w : writes[i] do
      switch w.kind
      case DATA_WRITE:
        data[w.sector] := w.content;
      case LINK_WRITE:
        link[w.sector] := w.next;
      case STT_WRITE:
        if a != ERROR_DROPPED then
          stt[w.page] := w.entry;
        end;
      case SPILL_WRITE:
        if a = OKAY then
          spill_area[w.line] := w.sector;
        end;
      end;
      switch w.kind
      case STT_WRITE:
        found := !isundefined(w.tag);
        found := found & command[w.tag].active & command[w.tag].table_write;
        if found then
          if command[w.tag].phase = STORE_COMMIT then
            if a = OKAY then
              command[w.tag].table_write := false;
              command[w.tag].table_fill := true;
              command[w.tag].phase := STORE_FILL;
            else
              store_table_error(w.tag, a = ERROR_LANDED);
            end;
          elsif a = OKAY then
            command[w.tag].table_write := false;
          else
            free_table_error(w.tag, a = ERROR_LANDED);
          end;
        end;
      case SPILL_WRITE:
        found := true;
        if a != OKAY then
          assert holding[w.sector].holder = FREE_SUPPLY
            "failed spill write loses a sector that is not free";
          failed[w.line] := true;
          undefine spill_line[w.line];
          lose_sector(w.sector);
          reference_used := reference_used + 1;
        end;
      else
        for b := 0 to TAGS - 1 do
          u := b;
          if !found & command[u].active & command[u].opcode = STORE
             & command[u].phase != FINISHED & command[u].acks > 0 then
            found := true;
            command[u].acks := command[u].acks - 1;
          end;
        end;
      end;
      if !found then
        error "unexpected B response";
      end;
    end;
    for j := i to WRITES - 2 do
      writes[j] := writes[j + 1];
    end;
    undefine writes[WRITES - 1];
    write_count := write_count - 1;
  end;
end;

ruleset t : tag_t do
  rule "read returns"
    command[t].active & command[t].read != NO_READ
  ==>
  var s : sector_t;
  begin
    alias c : command[t] do
      switch c.read
      case STT_READ:
        switch c.phase
        case STORE_TABLE:
          c.entry := stt[c.page];
          c.phase := STORE_TAKE;
        case LOAD_TABLE:
          c.entry := stt[c.page];
          c.table_fill := true;
          c.read := NO_READ;
          entry_known(t);
        case FREE_TABLE:
          c.entry := stt[c.page];
          c.read := NO_READ;
          entry_known(t);
        else
          error "unexpected STT read data";
        end;
      case LINK_READ:
        if c.phase != LOAD_WALK & c.phase != FREE_WALK
           & c.phase != STORE_CHAIN then
          error "unexpected link read data";
        end;
        s := c.chain[c.listed - 1];
        if c.status = BUS_ERROR then
          -- the FREE's clear failed meanwhile and the walk has stopped
          c.read := NO_READ;
          return;
        end;
        assert !isundefined(link[s]) "walk read a link never written";
        assert held_by_page(link[s], c.page)
          "link in DRAM leads out of the page's chain";
        c.chain[c.listed] := link[s];
        c.listed := c.listed + 1;
        c.link_fill := true;
        c.link_fill_sector := s;
        c.link_fill_next := link[s];
      case DATA_READ:
        if c.phase != LOAD_READ then
          error "unexpected sector read data";
        end;
        for i : index_t do
          if i < c.entry.count then
            s := c.chain[i];
            assert !isundefined(data[s].value)
              "LOAD read a sector never written";
            assert data[s].value = stored_value[c.page] & data[s].index = i
              "LOAD returned data other than the last STORE wrote";
          end;
        end;
        c.position := c.entry.count;
      end;
      c.read := NO_READ;
    end;
  end;
end;

startstate
begin
  initialize();
  undefine writes;
  write_count := 0;
end;

-- ownership

invariant "no sector is held by a stored page and the free stack"
  forall p : page_t do
    forall s : sector_t do
      (stored[p] & !busy_page(p) & in_chain(p, s)) -> !free_listed(s)
    end
  end;

invariant "no sector is held by two stored pages"
  forall p : page_t do
    forall q : page_t do
      forall s : sector_t do
        (p != q & !busy_page(p) & !busy_page(q) & stored[p] & stored[q])
        -> !(in_chain(p, s) & in_chain(q, s))
      end
    end
  end;

invariant "no sector is on the free stack twice"
  forall i : sector_t do
    forall j : sector_t do
      (i < j & j < top_level) -> top[i] != top[j]
    end
    & (i < top_level -> !in_spill(top[i]))
  end
  & forall l : line_t do
      forall m : line_t do
        (l < m & m < spill_count & !failed[l] & !failed[m])
        -> spill_line[l] != spill_line[m]
      end
    end;

invariant "free sectors are exactly those on the stack or never handed out"
  forall s : sector_t do
    (holding[s].holder = FREE_SUPPLY) = free_listed(s)
  end;

invariant "sectors in use, free and lost add up to the total"
  in_use_count() + top_level + live_spill_lines() + (SECTORS - fresh_next)
  + lost_count = SECTORS
  & lost_held() = lost_count;

invariant "a sector is held only by a command in flight or a stored page"
  forall s : sector_t do
    (holding[s].holder = COMMAND -> command[holding[s].tag].active)
    & (holding[s].holder = PAGE -> stored[holding[s].page])
  end;

invariant "no write reaches a sector that another command or a page holds"
  forall i : 0..WRITES-1 do
    (i < write_count
     & (writes[i].kind = DATA_WRITE | writes[i].kind = LINK_WRITE))
    -> (holding[writes[i].sector].holder != PAGE
        & (holding[writes[i].sector].holder = COMMAND
           -> (!isundefined(writes[i].tag)
               & holding[writes[i].sector].tag = writes[i].tag)))
  end;

-- data

invariant "a stored page's chain in DRAM holds what its last STORE wrote"
  forall p : page_t do
    (stored[p] & !busy_page(p))
    -> (stt[p].valid & stt[p].count = stored_count[p]
        & held_by_page(stt[p].head, p)
        & !isundefined(data[stt[p].head].value)
        & data[stt[p].head].value = stored_value[p]
        & data[stt[p].head].index = 0
        & (stt[p].count > 1
           -> (!isundefined(link[stt[p].head])
               & held_by_page(link[stt[p].head], p)
               & !isundefined(data[link[stt[p].head]].value)
               & data[link[stt[p].head]].value = stored_value[p]
               & data[link[stt[p].head]].index = 1)))
  end;

invariant "an absent page has no valid STT entry"
  forall p : page_t do
    (!stored[p] & !busy_page(p)) -> !stt[p].valid
  end;

-- caches against DRAM

invariant "translation cache agrees with the STT"
  (cache_valid & !busy_page(cache_page))
  -> entry_equal(cache_entry, stt[cache_page]);

invariant "link cache agrees with the link table for every sector in use"
  forall l : 0..LINK_LINES-1 do
    (link_cache[l].valid & !link_write_outstanding(link_cache[l].sector)
     & holding[link_cache[l].sector].holder != FREE_SUPPLY
     & !isundefined(link[link_cache[l].sector]))
    -> link[link_cache[l].sector] = link_cache[l].next
  end;

-- progress: the host can issue until the table is full, and the free
-- stack cannot spill and fill without a STORE, so a command that can never
-- respond leads to a state without a successor, which rumur reports. A
-- liveness proof of the same took over 200 s more and is left out.

-- reachability

cover "three commands in flight"
  in_flight = TAGS;

cover "a STORE waits behind an older command's held sectors"
  exists t : tag_t do command[t].active & command[t].phase = STORE_WAIT end;

cover "a STORE ends with NO_SECTOR"
  exists t : tag_t do
    command[t].active & command[t].phase = FINISHED
    & command[t].status = NO_SECTOR
  end;

cover "a STORE ends with BUS_ERROR"
  exists t : tag_t do
    command[t].active & command[t].opcode = STORE
    & command[t].phase = FINISHED & command[t].status = BUS_ERROR
  end;

cover "a FREE ends with BUS_ERROR"
  exists t : tag_t do
    command[t].active & command[t].opcode = FREE
    & command[t].phase = FINISHED & command[t].status = BUS_ERROR
  end;

cover "a page keeps its entry after a failed clear"
  exists p : page_t do stored[p] & lost_count = 0 & !busy_page(p) end
  & exists t : tag_t do
      command[t].active & command[t].opcode = FREE
      & command[t].status = BUS_ERROR
    end;

cover "an overwrite returns the old chain"
  exists t : tag_t do command[t].active & command[t].phase = STORE_CHAIN end;

cover "a clear waits behind a burst that waits for page input"
  exists i : 0..WRITES-1 do
    i < write_count & writes[i].kind = STT_WRITE & !writes[i].sent
  end;

cover "a walk reads a link from DRAM"
  exists t : tag_t do command[t].active & command[t].read = LINK_READ end;

cover "a LOAD reads a page of two sectors"
  exists t : tag_t do
    command[t].active & command[t].read = DATA_READ
    & command[t].entry.count = 2
  end;

cover "a spill line is filled back"
  fill_reading;

cover "a failed spill line is skipped"
  exists l : line_t do l < spill_count & failed[l] end & top_level = 0;

cover "a spill write is outstanding with no command in flight"
  in_flight = 0 & write_outstanding(SPILL_WRITE);

cover "stored pages hold every sector"
  forall s : sector_t do holding[s].holder = PAGE end;
