-- ===========================================================================
-- return_pipeline.m    Return path, residency and drain, cycle by cycle
-- ===========================================================================

-- One rule firing is one rising edge of clk. Every register takes the
-- value computed from the state before the edge, so the units below run
-- in an order that keeps each read ahead of the write of the same edge.
-- The value kind is kept in full: tile requests, bank pairs, location
-- bits and scale registers. The key kind has the same ones and is cut
-- to one ring position whose page is read by a stand-in of the tile
-- path (edges 2 to 4) as soon as it is resident, so its lines still
-- compete for tags, for the issuer and for the return path. The job never
-- ends and the array asks only for the next value tile, so refusals and
-- job ends are left to the messages model. One slice is kept, and its
-- output stream never stalls.

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  TAG_COUNT       : 2;
  POSITIONS       : 2;    -- ring positions of the value kind
  KEY_POSITIONS   : 1;
  KEY_PAGE_TAGS   : 2;
  LINES           : 3;    -- two data lines, one a tile, and the scale line
  SCALE_LINE      : 2;
  SLOTS           : 6;    -- POSITIONS * LINES
  PAGE_TAGS       : 4;    -- running page count, kept modulo this
  TILE_TAGS       : 8;    -- running tile count, kept modulo this
  NONE            : 2;    -- no pair
  KEY             : 0;
  VALUE           : 1;

type
  kind_t      : 0..1;
  pair_t      : 0..1;    -- ping or pong bank pair
  tag_t       : 0..TAG_COUNT - 1;
  position_t  : 0..POSITIONS - 1;
  line_t      : 0..LINES - 1;
  slot_t      : 0..SLOTS - 1;
  page_t      : 0..PAGE_TAGS - 1;
  tile_t      : 0..TILE_TAGS - 1;

  line_data_t : record
    page : page_t;
    kind : kind_t;
    line : line_t;
  end;

  destination_t : record
    kind     : kind_t;
    position : position_t;
    line     : line_t;
  end;

  residency_t : record
    page  : page_t;
    count : 0..LINES;
  end;

  command_t : record
    valid    : boolean;
    kind     : kind_t;
    position : position_t;
    half     : 0..1;
    last     : boolean;
    page     : page_t;
    waited   : boolean;    -- checker only
  end;

  scale_t : record
    valid    : boolean;
    position : position_t;
    page     : page_t;    -- page whose scale line was read
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- read issuer
  issue_page     : array [kind_t] of page_t;
  issuing        : boolean;
  issue_kind     : kind_t;
  issue_line     : line_t;
  free_positions : array [kind_t] of 0..POSITIONS;

  -- tag pool, destination table, fabric
  tag_busy       : array [tag_t] of boolean;
  destination    : array [tag_t] of destination_t;
  outstanding    : array [tag_t] of boolean;
  address        : array [tag_t] of line_data_t;

  -- return path: R register, destination, stg_ of the top, stg_ of the slice
  r_valid        : boolean;
  r_tag          : tag_t;
  r_data         : line_data_t;
  d_valid        : boolean;
  d_tag          : tag_t;
  d_destination  : destination_t;
  d_data         : line_data_t;
  s_valid        : boolean;
  s_destination  : destination_t;
  s_data         : line_data_t;
  w_valid        : boolean;
  w_destination  : destination_t;
  w_data         : line_data_t;

  -- tile dispatcher
  hold_valid     : boolean;
  next_tile      : tile_t;
  residency      : array [kind_t] of array [position_t] of residency_t;
  command        : command_t;

  -- slice
  tile_register  : command_t;
  pending        : command_t;    -- value row read behind its scale read
  bank           : array [pair_t] of array [slot_t] of page_t;
  location       : array [slot_t] of pair_t;
  written        : array [position_t] of boolean;
  current_scale  : scale_t;
  next_scale     : scale_t;
  credit_slice   : array [kind_t] of boolean;    -- slice output register
  credit_top     : array [kind_t] of boolean;    -- top input register

  -- key pages read as soon as resident: check, tile_ register, read
  key_page       : page_t;
  key_command    : boolean;
  key_register   : boolean;

  -- checker
  held           : array [kind_t] of array [position_t] of boolean;
  arrived        : array [position_t] of 0..LINES;    -- value lines through R
  settled        : array [position_t] of 0..2;        -- edges since the last write
  hold_waited    : boolean;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function slot_of(position : position_t; line : line_t) : slot_t;
begin
  return position * LINES + line;
end;

function page_of(tile : tile_t) : page_t;
begin
  return tile / 2;
end;

function ring(k : kind_t) : 1..POSITIONS;
begin
  if k = KEY then
    return KEY_POSITIONS;
  end;
  return POSITIONS;
end;

function position_of(k : kind_t; page : page_t) : position_t;
begin
  return page % ring(k);
end;

function page_after(k : kind_t; page : page_t) : page_t;
begin
  if k = KEY then
    return (page + 1) % KEY_PAGE_TAGS;
  end;
  return (page + 1) % PAGE_TAGS;
end;

function can_start(k : kind_t) : boolean;
begin
  return !issuing & free_positions[k] > 0;
end;

procedure clear_command(var c : command_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_scale(var s : scale_t);
begin
  undefine s;
  s.valid := false;
end;

-- Checker: places that hold a read of one tag
function users(t : tag_t) : 0..3;
var count : 0..3;
begin
  count := 0;
  if outstanding[t] then
    count := count + 1;
  end;
  if r_valid then
    if r_tag = t then
      count := count + 1;
    end;
  end;
  if d_valid then
    if d_tag = t then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Checker: the slice has read every tile of the page
procedure page_done(k : kind_t; position : position_t);
begin
  assert held[k][position] "position freed twice";
  held[k][position] := false;
  if k = VALUE then
    for line : line_t do
      undefine bank[0][slot_of(position, line)];
      undefine bank[1][slot_of(position, line)];
      undefine location[slot_of(position, line)];
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- One edge of clk
-- ---------------------------------------------------------------------------

-- beat     tag of the R beat on the pins, or TAG_COUNT for none
-- request  a value tile request is on the port
-- start    kind of the page that the issuer takes when it is free
-- spare    pair that a value write takes while the value drain is idle
procedure clock(beat : 0..TAG_COUNT; request : boolean; start : kind_t; spare : pair_t);
var
  scale_before   : scale_t;
  next_before    : boolean;
  written_before : array [position_t] of boolean;
  read_pair      : 0..NONE;
  write_pair     : pair_t;
  row            : command_t;
  from_pending   : boolean;
  freed          : array [kind_t] of boolean;
  target         : position_t;
  slot           : slot_t;
  entry          : destination_t;
  hold_was       : boolean;
  credit_was     : array [kind_t] of boolean;
  tag            : 0..TAG_COUNT;
  page           : page_t;
  position       : position_t;
  tile           : tile_t;
begin
  -- checker: age of complete value pages
  for p : position_t do
    if !isundefined(settled[p]) then
      if settled[p] < 2 then
        settled[p] := settled[p] + 1;
      end;
    end;
  end;

  -- registers that the next-page scale logic reads
  scale_before := current_scale;
  next_before := next_scale.valid;
  for p : position_t do
    written_before[p] := written[p];
  end;

  ---------------------------------------------------------------- drain reads
  read_pair := NONE;
  freed[KEY] := false;
  freed[VALUE] := false;
  clear_command(row);

  from_pending := pending.valid;
  if pending.valid then
    row := pending;
    clear_command(pending);
  elsif tile_register.valid then
    -- scale of a new page
    if current_scale.valid & current_scale.position = tile_register.position then
      row := tile_register;
    elsif next_scale.valid & next_scale.position = tile_register.position then
      current_scale := next_scale;
      clear_scale(next_scale);
      row := tile_register;
    else
      assert !next_scale.valid "next scale holds another position";
      slot := slot_of(tile_register.position, SCALE_LINE);
      assert !isundefined(location[slot]) "scale read before its write";
      read_pair := location[slot];
      assert !isundefined(bank[read_pair][slot]) "scale read from the wrong pair or before its write";
      current_scale.valid := true;
      current_scale.position := tile_register.position;
      current_scale.page := bank[read_pair][slot];
      pending := tile_register;
    end;
    clear_command(tile_register);
  end;

  if row.valid then
    slot := slot_of(row.position, row.half);
    assert !isundefined(location[slot]) "row read before its write";
    read_pair := location[slot];
    assert !isundefined(bank[read_pair][slot]) "row read from the wrong pair or before its write";
    assert bank[read_pair][slot] = row.page "row of another page";
    assert current_scale.valid & current_scale.position = row.position "row without its scale";
    assert current_scale.page = row.page "row converted with the scale of another page";

    -- Cooma-KVG interface, section Latency: a request that waits for its
    -- page reads its first row one edge after the page's last write.
    if row.waited then
      assert settled[row.position] = 1 | (settled[row.position] = 2 & from_pending) "waiting tile read later than one edge after its last write, or two after an own scale read";
    end;

    -- the slice frees the position and clears its written flag
    if row.last then
      freed[VALUE] := true;
      written[row.position] := false;
    end;
    if row.half = 1 then
      page_done(VALUE, row.position);
    end;
  end;

  if key_register then
    freed[KEY] := true;
    page_done(KEY, position_of(KEY, key_page));
    key_page := page_after(KEY, key_page);
  end;

  ---------------------------------------------------------------- staging write, edge 5
  -- The write takes the pair of its kind that the drain is not reading.
  if w_valid then
    if w_destination.kind = VALUE & read_pair != NONE then
      write_pair := 1 - read_pair;
    else
      write_pair := spare;
    end;
  end;

  ---------------------------------------------------------------- next-page scale
  -- Lowest priority, on a pair that neither the drain nor the write uses
  if scale_before.valid & !next_before then
    target := position_of(VALUE, scale_before.position + 1);
    slot := slot_of(target, SCALE_LINE);
    if written_before[target] then
      assert !isundefined(location[slot]) "next scale read before its write";
      if location[slot] != read_pair
         & !(w_valid & w_destination.kind = VALUE & write_pair = location[slot]) then
        assert !isundefined(bank[location[slot]][slot]) "next scale read from the wrong pair";
        next_scale.valid := true;
        next_scale.position := target;
        next_scale.page := bank[location[slot]][slot];
      end;
    end;
  end;

  if w_valid then
    assert w_data.kind = w_destination.kind & w_data.line = w_destination.line
           & position_of(w_data.kind, w_data.page) = w_destination.position "line steered to another slot";
    assert held[w_destination.kind][w_destination.position] "line written to a free position";
    if w_destination.kind = VALUE then
      slot := slot_of(w_destination.position, w_destination.line);
      assert write_pair != read_pair "staging write meets the drain on one pair";
      assert isundefined(bank[0][slot]) & isundefined(bank[1][slot]) "slot written while it holds an unread line";
      bank[write_pair][slot] := w_data.page;
      location[slot] := write_pair;
      if w_destination.line = SCALE_LINE then
        written[w_destination.position] := true;
      end;
      if forall line : line_t do
           !isundefined(bank[0][slot_of(w_destination.position, line)])
           | !isundefined(bank[1][slot_of(w_destination.position, line)])
         end then
        settled[w_destination.position] := 0;
      end;
    end;
  end;

  ---------------------------------------------------------------- credits
  for k : kind_t do
    credit_was[k] := credit_top[k];
    credit_top[k] := credit_slice[k];
    credit_slice[k] := freed[k];
  end;

  ---------------------------------------------------------------- tile path, edges 2 and 3
  if tile_register.valid then
    assert !command.valid "tile command register overrun";
  else
    tile_register := command;
  end;
  clear_command(command);

  hold_was := hold_valid;
  if hold_valid then
    tile := next_tile;
    page := page_of(tile);
    position := position_of(VALUE, page);
    if residency[VALUE][position].page = page
       & residency[VALUE][position].count = LINES then
      command.valid := true;
      command.kind := VALUE;
      command.position := position;
      command.half := tile % 2;
      command.last := tile % 2 = 1;
      command.page := page;
      command.waited := hold_waited;
      next_tile := (tile + 1) % TILE_TAGS;
      hold_valid := false;
      hold_waited := false;
    end;
  end;

  key_register := key_command;
  position := position_of(KEY, key_page);
  key_command := !key_command & !key_register & held[KEY][position]
                 & residency[KEY][position].page = key_page
                 & residency[KEY][position].count = LINES;

  ---------------------------------------------------------------- destination read, edge 2
  if r_valid then
    entry := destination[r_tag];
  end;

  ---------------------------------------------------------------- read issuer
  -- One read a cycle on the lowest free tag; a page starts when no page is
  -- being issued and every slice has freed the kind's next position.
  if issuing then
    tag := TAG_COUNT;
    for t : tag_t do
      if tag = TAG_COUNT & !tag_busy[t] then
        tag := t;
      end;
    end;
    if tag != TAG_COUNT then
      assert !(r_valid & r_tag = tag) "destination read and write of one tag in one cycle";
      tag_busy[tag] := true;
      destination[tag].kind := issue_kind;
      destination[tag].position := position_of(issue_kind, issue_page[issue_kind]);
      destination[tag].line := issue_line;
      outstanding[tag] := true;
      address[tag].page := issue_page[issue_kind];
      address[tag].kind := issue_kind;
      address[tag].line := issue_line;
      if issue_line = LINES - 1 then
        issue_page[issue_kind] := page_after(issue_kind, issue_page[issue_kind]);
        issuing := false;
        undefine issue_kind;
        undefine issue_line;
      else
        issue_line := issue_line + 1;
      end;
    end;
  elsif free_positions[start] > 0 then
    position := position_of(start, issue_page[start]);
    assert !held[start][position] "ring position taken while the slice holds it";
    held[start][position] := true;
    free_positions[start] := free_positions[start] - 1;
    residency[start][position].page := issue_page[start];
    residency[start][position].count := 0;
    if start = VALUE then
      arrived[position] := 0;
      undefine settled[position];
    end;
    issuing := true;
    issue_kind := start;
    issue_line := 0;
  end;

  for k : kind_t do
    if credit_was[k] then
      assert free_positions[k] < ring(k) "credit for a free position";
      free_positions[k] := free_positions[k] + 1;
    end;
  end;

  ---------------------------------------------------------------- return path, edges 4, 3, 2, 1
  w_valid := s_valid;
  if s_valid then
    w_destination := s_destination;
    w_data := s_data;
  else
    undefine w_destination;
    undefine w_data;
  end;

  -- edge 3 frees the tag and counts the line
  s_valid := d_valid;
  if d_valid then
    s_destination := d_destination;
    s_data := d_data;
    assert tag_busy[d_tag] "tag freed twice";
    tag_busy[d_tag] := false;
    undefine destination[d_tag];
    assert residency[d_destination.kind][d_destination.position].count < LINES "line count beyond the page";
    residency[d_destination.kind][d_destination.position].count
      := residency[d_destination.kind][d_destination.position].count + 1;
  else
    undefine s_destination;
    undefine s_data;
  end;

  d_valid := r_valid;
  if r_valid then
    d_tag := r_tag;
    d_destination := entry;
    d_data := r_data;
  else
    undefine d_tag;
    undefine d_destination;
    undefine d_data;
  end;

  if beat != TAG_COUNT then
    r_valid := true;
    r_tag := beat;
    r_data := address[beat];

    -- checker: the page's last line is on the pins while its tile waits
    if address[beat].kind = VALUE then
      position := position_of(VALUE, address[beat].page);
      arrived[position] := arrived[position] + 1;
      if arrived[position] = LINES & hold_was & hold_valid
         & page_of(next_tile) = address[beat].page then
        hold_waited := true;
      end;
    end;

    outstanding[beat] := false;
    undefine address[beat];
  else
    r_valid := false;
    undefine r_tag;
    undefine r_data;
  end;

  ---------------------------------------------------------------- tile request, edge 1
  if !hold_was & request then
    hold_valid := true;
  end;
end;

-- ---------------------------------------------------------------------------
-- Rules
-- ---------------------------------------------------------------------------

-- The fabric may return any outstanding read in any cycle, or none, and
-- the array may present a value tile request in any cycle.
ruleset beat : 0..TAG_COUNT; request : boolean; start : kind_t; spare : pair_t do
  rule "edge"
    (beat = TAG_COUNT | outstanding[beat])
    & (can_start(start) | (start = KEY & !can_start(VALUE)))
    & (spare = 0 | w_valid)
  ==>
  begin
    clock(beat, request, start, spare);
  end;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate
begin
  for k : kind_t do
    issue_page[k] := 0;
    free_positions[k] := ring(k);
    credit_slice[k] := false;
    credit_top[k] := false;
    for p : position_t do
      residency[k][p].page := 0;
      residency[k][p].count := 0;
      held[k][p] := false;
    end;
  end;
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
  undefine r_data;
  d_valid := false;
  undefine d_tag;
  undefine d_destination;
  undefine d_data;
  s_valid := false;
  undefine s_destination;
  undefine s_data;
  w_valid := false;
  undefine w_destination;
  undefine w_data;

  hold_valid := false;
  next_tile := 0;
  hold_waited := false;
  undefine arrived;
  undefine settled;
  key_page := 0;
  key_command := false;
  key_register := false;
  clear_command(command);
  clear_command(tile_register);
  clear_command(pending);
  undefine bank;
  undefine location;
  for p : position_t do
    written[p] := false;
  end;
  clear_scale(current_scale);
  clear_scale(next_scale);
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "a tag has one owner"
  forall t : tag_t do
    (outstanding[t] -> tag_busy[t])
    & (tag_busy[t] = !isundefined(destination[t].kind))
    & (users(t) <= 1)
  end;

invariant "issuer counts the positions that the slice holds"
  forall k : kind_t do
    ring(k) - free_positions[k]
    = (held[k][0] ? 1 : 0) + (held[k][1] ? 1 : 0)
      + (credit_slice[k] ? 1 : 0) + (credit_top[k] ? 1 : 0)
  end;

liveness "every held request is served"
  !hold_valid;
