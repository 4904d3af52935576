-- ===========================================================================
-- messages.m    Tag, ring and credit messages of the gather unit
-- ===========================================================================

-- Each rule is one message or one step of a unit, taken in any order.
-- The scale line is left out, so a page of a kind is its two data lines;
-- the return pipeline model covers the scale line. Credits take effect in
-- the step that sends them, because a later arrival only holds a position
-- or a queue entry longer. The slices take each staging write together,
-- as one top register drives all four.

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  TAG_COUNT       : 2;
  SLICE_COUNT     : 2;
  POSITIONS       : 2;    -- ring positions of each kind
  LINES           : 2;    -- data lines of a page of one kind, one a tile
  QUEUE_DEPTH     : 1;    -- slice command queue of each kind
  PREFETCH_DEPTH  : 2;    -- pages held in the prefetch queue
  LEAD_PAGES      : 1;
  MAX_TILES       : 5;    -- longest job, in tiles of each kind
  MAX_PAGES       : 3;
  PAGE_TAGS       : 4;    -- running page count, kept modulo this
  KEY             : 0;
  VALUE           : 1;

type
  tag_t        : scalarset(TAG_COUNT);
  slice_t      : scalarset(SLICE_COUNT);
  kind_t       : 0..1;
  position_t   : 0..POSITIONS - 1;
  line_t       : 0..LINES - 1;
  page_t       : 0..PAGE_TAGS - 1;
  index_t      : 0..MAX_TILES;
  tiles_t      : 1..MAX_TILES;
  job_page_t   : 0..MAX_PAGES;

  -- the line held at an address
  line_data_t : record
    page : page_t;
    kind : kind_t;
    line : line_t;
  end;

  destination_t : record
    block_table : boolean;
    kind        : kind_t;
    position    : position_t;
    line        : line_t;
  end;

  residency_t : record
    page  : page_t;
    count : 0..LINES;
  end;

  command_t : record
    refused  : boolean;
    position : position_t;
    line     : line_t;
    last     : boolean;
    page     : page_t;
    job_end  : boolean;    -- checker only
  end;

  queue_t : record
    count : 0..QUEUE_DEPTH;
    entry : array [0..QUEUE_DEPTH - 1] of command_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- job
  busy            : boolean;
  tiles           : tiles_t;
  job_base        : page_t;
  next_base       : page_t;

  -- walker
  walker_read     : 0..2;    -- 0 page list known, 1 read to issue, 2 outstanding

  -- read issuer
  issue_page      : array [kind_t] of job_page_t;
  issuing         : boolean;
  issue_kind      : kind_t;
  issue_line      : line_t;
  free_positions  : array [slice_t] of array [kind_t] of 0..POSITIONS;

  -- tag pool, destination table, fabric
  tag_busy        : array [tag_t] of boolean;
  destination     : array [tag_t] of destination_t;
  outstanding     : array [tag_t] of boolean;
  address         : array [tag_t] of line_data_t;

  -- return path
  r_valid         : boolean;
  r_tag           : tag_t;
  r_error         : boolean;
  r_data          : line_data_t;
  stage_valid     : boolean;
  stage_kind      : kind_t;
  stage_position  : position_t;
  stage_line      : line_t;
  stage_data      : line_data_t;

  -- tile dispatcher
  hold_valid      : boolean;
  hold_kind       : kind_t;
  hold_index      : index_t;
  next_tile       : array [kind_t] of index_t;
  residency       : array [kind_t] of array [position_t] of residency_t;
  tile_credit     : array [slice_t] of array [kind_t] of 0..QUEUE_DEPTH;

  -- slices, whose banks take the same write in the same cycle
  bank            : array [kind_t] of array [position_t] of array [line_t] of page_t;
  queue           : array [slice_t] of array [kind_t] of queue_t;

  -- checker
  owners          : array [kind_t] of array [position_t] of 0..SLICE_COUNT;
  oldest          : array [slice_t] of array [kind_t] of position_t;
  expected_line   : array [slice_t] of array [kind_t] of line_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function other(k : kind_t) : kind_t;
begin
  return 1 - k;
end;

function page_count(t : tiles_t) : job_page_t;
begin
  return (t + 1) / 2;
end;

function page_tag(page : job_page_t) : page_t;
begin
  return (job_base + page) % PAGE_TAGS;
end;

function position_of(page : job_page_t) : position_t;
begin
  return page_tag(page) % POSITIONS;
end;

function all_served() : boolean;
begin
  return next_tile[KEY] = tiles & next_tile[VALUE] = tiles;
end;

-- Cooma-KVG interface, section Tile request port, case 2 and the lead rule
function in_order(k : kind_t; i : index_t) : boolean;
begin
  if i != next_tile[k] | i >= tiles then
    return false;
  end;
  if next_tile[other(k)] = tiles then
    return true;
  end;
  return i / 2 < next_tile[other(k)] / 2 + LEAD_PAGES;
end;

function resident(k : kind_t; i : index_t) : boolean;
var entry : residency_t;
begin
  entry := residency[k][position_of(i / 2)];
  return entry.page = page_tag(i / 2) & entry.count = LINES;
end;

function queues_open(k : kind_t) : boolean;
begin
  return forall s : slice_t do tile_credit[s][k] > 0 end;
end;

function position_open(k : kind_t) : boolean;
begin
  return forall s : slice_t do free_positions[s][k] > 0 end;
end;

-- A page of a kind can go when it is in the prefetch queue and every
-- slice has freed its position.
function can_issue(k : kind_t) : boolean;
var retired : job_page_t;
begin
  if issue_page[k] >= page_count(tiles) then
    return false;
  end;
  if issue_page[KEY] < issue_page[VALUE] then
    retired := issue_page[KEY];
  else
    retired := issue_page[VALUE];
  end;
  return issue_page[k] < retired + PREFETCH_DEPTH & position_open(k);
end;

-- The older page goes first, keys on a tie, and a blocked kind gives way.
function issue_preferred(k : kind_t) : boolean;
begin
  if !can_issue(k) then
    return false;
  end;
  if !can_issue(other(k)) then
    return true;
  end;
  return issue_page[k] < issue_page[other(k)]
       | (issue_page[k] = issue_page[other(k)] & k = KEY);
end;

function held_by_slices(k : kind_t) : 0..POSITIONS * SLICE_COUNT;
var total : 0..POSITIONS * SLICE_COUNT;
begin
  total := 0;
  for p : position_t do
    total := total + owners[k][p];
  end;
  return total;
end;

function held_by_issuer(k : kind_t) : 0..POSITIONS * SLICE_COUNT;
var total : 0..POSITIONS * SLICE_COUNT;
begin
  total := 0;
  for s : slice_t do
    total := total + POSITIONS - free_positions[s][k];
  end;
  return total;
end;

procedure send_command(command : command_t; k : kind_t);
begin
  for s : slice_t do
    assert queue[s][k].count < QUEUE_DEPTH "command queue overflow";
    assert tile_credit[s][k] > 0 "command without a queue credit";
    queue[s][k].entry[queue[s][k].count] := command;
    queue[s][k].count := queue[s][k].count + 1;
    tile_credit[s][k] := tile_credit[s][k] - 1;
  end;
end;

procedure pop_command(s : slice_t; k : kind_t);
begin
  for n : 0..QUEUE_DEPTH - 1 do
    if n + 1 < queue[s][k].count then
      queue[s][k].entry[n] := queue[s][k].entry[n + 1];
    end;
  end;
  queue[s][k].count := queue[s][k].count - 1;
  undefine queue[s][k].entry[queue[s][k].count];
  assert tile_credit[s][k] < QUEUE_DEPTH "queue credit beyond the queue";
  tile_credit[s][k] := tile_credit[s][k] + 1;
end;

procedure clear_hold();
begin
  hold_valid := false;
  undefine hold_kind;
  undefine hold_index;
end;

-- ---------------------------------------------------------------------------
-- Software
-- ---------------------------------------------------------------------------

-- Jobs of one tile, one page and two and a half pages. Together they
-- start a job at every ring position and wrap the ring inside a job.
ruleset t : tiles_t do
  rule "start job"
    !busy & (t = 1 | t = 2 | t = MAX_TILES)
  ==>
  begin
    busy := true;
    tiles := t;
    job_base := next_base;
    next_base := (next_base + page_count(t)) % PAGE_TAGS;
    walker_read := 1;
    for k : kind_t do
      next_tile[k] := 0;
      issue_page[k] := 0;
    end;
  end;
end;

rule "job done"
  busy & all_served() & walker_read = 0
  & (forall s : slice_t do forall k : kind_t do free_positions[s][k] = POSITIONS end end)
==>
begin
  busy := false;
  undefine tiles;
  undefine job_base;
  undefine next_tile;
  undefine issue_page;
end;

-- ---------------------------------------------------------------------------
-- Walker and read issuer
-- ---------------------------------------------------------------------------

-- The line holding the job's last page is read at every start.
ruleset t : tag_t do
  rule "walker issues a block-table read"
    walker_read = 1 & !tag_busy[t]
  ==>
  begin
    tag_busy[t] := true;
    destination[t].block_table := true;
    outstanding[t] := true;
    walker_read := 2;
  end;
end;

ruleset k : kind_t do
  rule "issuer takes a page"
    busy & walker_read = 0 & !issuing & issue_preferred(k)
  ==>
  var position : position_t;
  begin
    position := position_of(issue_page[k]);
    assert owners[k][position] = 0 "ring position taken while a slice holds it";
    owners[k][position] := SLICE_COUNT;
    for s : slice_t do
      free_positions[s][k] := free_positions[s][k] - 1;
    end;
    residency[k][position].page := page_tag(issue_page[k]);
    residency[k][position].count := 0;
    issuing := true;
    issue_kind := k;
    issue_line := 0;
  end;
end;

ruleset t : tag_t do
  rule "issuer sends a line read"
    issuing & !tag_busy[t]
  ==>
  var k : kind_t;
  begin
    k := issue_kind;
    assert !outstanding[t] "tag reused while outstanding";
    tag_busy[t] := true;
    destination[t].block_table := false;
    destination[t].kind := k;
    destination[t].position := position_of(issue_page[k]);
    destination[t].line := issue_line;
    outstanding[t] := true;
    address[t].page := page_tag(issue_page[k]);
    address[t].kind := k;
    address[t].line := issue_line;

    if issue_line = LINES - 1 then
      issuing := false;
      undefine issue_kind;
      undefine issue_line;
      issue_page[k] := issue_page[k] + 1;
    else
      issue_line := issue_line + 1;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Fabric and return path
-- ---------------------------------------------------------------------------

-- The fabric answers any outstanding read at any time, OKAY or error.
ruleset t : tag_t; failed : boolean do
  rule "fabric returns a beat"
    outstanding[t] & !r_valid
  ==>
  begin
    outstanding[t] := false;
    r_valid := true;
    r_tag := t;
    r_error := failed;
    if !destination[t].block_table then
      r_data := address[t];
      undefine address[t];
    end;
  end;
end;

-- Destination read, tag release and line count behind the R register.
-- An error response is written like any other line, so its page completes.
rule "return path reads the destination"
  r_valid & !stage_valid
==>
var entry : destination_t;
begin
  assert tag_busy[r_tag] "beat for a free tag";
  entry := destination[r_tag];
  tag_busy[r_tag] := false;
  undefine destination[r_tag];

  if entry.block_table then
    assert walker_read = 2 "block-table beat not expected";
    walker_read := 0;
  else
    assert residency[entry.kind][entry.position].count < LINES "line count beyond the page";
    residency[entry.kind][entry.position].count := residency[entry.kind][entry.position].count + 1;
    stage_valid := true;
    stage_kind := entry.kind;
    stage_position := entry.position;
    stage_line := entry.line;
    stage_data := r_data;
  end;

  r_valid := false;
  undefine r_tag;
  undefine r_error;
  undefine r_data;
end;

rule "slices write the staging line"
  stage_valid
==>
begin
  assert stage_data.kind = stage_kind & stage_data.line = stage_line "line steered to another slot";
  assert stage_data.page % POSITIONS = stage_position "line steered to another position";
  assert isundefined(bank[stage_kind][stage_position][stage_line]) "slot written while a slice holds its page";
  bank[stage_kind][stage_position][stage_line] := stage_data.page;
  stage_valid := false;
  undefine stage_kind;
  undefine stage_position;
  undefine stage_line;
  undefine stage_data;
end;

-- ---------------------------------------------------------------------------
-- Tile dispatcher and array
-- ---------------------------------------------------------------------------

-- The array asks for the next tile, the one after it, or the first beyond
-- the job. Any other index is refused in the same way as one of these.
ruleset k : kind_t; choice : 0..2 do
  rule "array presents a request"
    !hold_valid
  ==>
  begin
    hold_valid := true;
    hold_kind := k;
    if !busy then
      if choice = 2 then
        hold_index := MAX_TILES;
      else
        hold_index := choice;
      end;
    elsif choice = 2 then
      hold_index := tiles;
    elsif next_tile[k] + choice > MAX_TILES then
      hold_index := MAX_TILES;
    else
      hold_index := next_tile[k] + choice;
    end;
  end;
end;

rule "dispatcher refuses a request"
  hold_valid & busy & !all_served()
  & !in_order(hold_kind, hold_index) & queues_open(hold_kind)
==>
var command : command_t;
begin
  undefine command;
  command.refused := true;
  send_command(command, hold_kind);
  clear_hold();
end;

rule "dispatcher sends a tile"
  hold_valid & busy & in_order(hold_kind, hold_index)
  & resident(hold_kind, hold_index) & queues_open(hold_kind)
==>
var command : command_t;
begin
  command.refused := false;
  command.position := position_of(hold_index / 2);
  command.line := hold_index % 2;
  command.last := hold_index % 2 = 1 | hold_index = tiles - 1;
  command.page := page_tag(hold_index / 2);
  command.job_end := hold_index = tiles - 1;
  send_command(command, hold_kind);
  next_tile[hold_kind] := next_tile[hold_kind] + 1;
  clear_hold();
end;

-- ---------------------------------------------------------------------------
-- Slice drain and credits
-- ---------------------------------------------------------------------------

-- A waiting staging line reaches the bank before a later command reads.
-- The return pipeline model checks the one-edge margin behind this.
ruleset s : slice_t; k : kind_t do
  rule "slice drains a tile"
    queue[s][k].count > 0 & !stage_valid
  ==>
  var command : command_t;
  begin
    command := queue[s][k].entry[0];

    if !command.refused then
      -- order and data
      assert command.position = oldest[s][k] & command.line = expected_line[s][k] "tile out of order";
      assert !isundefined(bank[k][command.position][command.line]) "row read before it was written";
      assert bank[k][command.position][command.line] = command.page "row of another page";

      -- the slice is done with the page
      if command.line = LINES - 1 | command.job_end then
        oldest[s][k] := (oldest[s][k] + 1) % POSITIONS;
        expected_line[s][k] := 0;
        assert owners[k][command.position] > 0 "position freed that no slice holds";
        owners[k][command.position] := owners[k][command.position] - 1;
        if owners[k][command.position] = 0 then
          undefine bank[k][command.position];
        end;
      else
        expected_line[s][k] := 1;
      end;

      -- ring credit
      if command.last then
        assert free_positions[s][k] < POSITIONS "credit for a free position";
        free_positions[s][k] := free_positions[s][k] + 1;
      end;
    end;

    pop_command(s, k);
  end;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate
begin
  busy := false;
  undefine tiles;
  undefine job_base;
  next_base := 0;
  walker_read := 0;

  undefine issue_page;
  issuing := false;
  undefine issue_kind;
  undefine issue_line;

  for t : tag_t do
    tag_busy[t] := false;
    undefine destination[t];
    outstanding[t] := false;
    undefine address[t];
  end;

  r_valid := false;
  undefine r_tag;
  undefine r_error;
  undefine r_data;
  stage_valid := false;
  undefine stage_kind;
  undefine stage_position;
  undefine stage_line;
  undefine stage_data;

  clear_hold();
  undefine next_tile;
  for k : kind_t do
    for p : position_t do
      residency[k][p].page := 0;
      residency[k][p].count := 0;
      owners[k][p] := 0;
    end;
  end;

  undefine bank;
  for s : slice_t do
    for k : kind_t do
      free_positions[s][k] := POSITIONS;
      tile_credit[s][k] := QUEUE_DEPTH;
      queue[s][k].count := 0;
      undefine queue[s][k].entry;
      oldest[s][k] := 0;
      expected_line[s][k] := 0;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "a tag has one owner"
  forall t : tag_t do
    (outstanding[t] -> tag_busy[t])
    & !(r_valid & r_tag = t & outstanding[t])
    & tag_busy[t] = !isundefined(destination[t].block_table)
  end;

invariant "issuer counts the positions that slices hold"
  forall k : kind_t do
    held_by_slices(k) = held_by_issuer(k)
  end;

invariant "a free position holds no line"
  forall k : kind_t do
    forall p : position_t do
      owners[k][p] = 0 -> forall line : line_t do isundefined(bank[k][p][line]) end
    end
  end;

liveness "every job completes"
  !busy;
