-- ============================================================================
-- hold.m : hold entries, held flags and releases
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and records
-- ----------------------------------------------------------------------------

const
  CHANNELS    : 2;
  FRONT_DEPTH : 2;
  ROWS        : 4;
  LANES       : 8;
  MAX_WORDS   : 32;

type
  channel_t : scalarset(CHANNELS);
  words_t   : 0..MAX_WORDS;
  row_t     : 0..ROWS-1;
  lane_t    : 0..LANES;
  step_t    : 0..ROWS;
  depth_t   : 0..FRONT_DEPTH;

  -- burst without pair, or the outcome of a pair
  kind_t : enum { ORDINARY, CONTINUING, NEW_PACKET, NOT_EVENT };

  burst_t : record
    channel    : channel_t;
    kind       : kind_t;
    hold       : boolean;
    words      : words_t;
    held_words : words_t;
  end;

  part_t : record
    burst      : burst_t;
    first      : boolean;
    word       : words_t;
    count      : lane_t;
    has_record : boolean;
    checked    : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- front, S4 to S6, in burst order
  front         : array [0..FRONT_DEPTH-1] of burst_t;
  front_count   : depth_t;
  front_started : boolean;
  front_words   : words_t;
  pending       : array [channel_t] of boolean;
  pending_words : array [channel_t] of words_t;

  -- launch stage
  launch_valid  : boolean;
  launch        : part_t;

  -- release sequencer
  release_active    : boolean;
  release_channel   : channel_t;
  release_words     : words_t;
  release_step      : step_t;
  release_lane7     : boolean;
  release_presented : words_t;

  -- hold buffer
  held    : array [channel_t] of boolean;
  written : array [channel_t] of array [row_t] of lane_t;

  -- output order, kept apart from the held flags
  in_buffer      : array [channel_t] of boolean;
  expect_next    : boolean;
  expect_channel : channel_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function smaller(a : words_t; b : words_t) : words_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

-- These lengths give one to four rows and put the close word at positions
-- 1, 7 and 0 of the last release cycle.
function held_size(n : words_t) : boolean;
begin
  return n = 8 | n = 14 | n = 15 | n = 32;
end;

function burst_ok(c : channel_t; kind : kind_t; hold : boolean; words : words_t) : boolean;
begin
  if front_count = FRONT_DEPTH then
    return false;
  end;
  if hold then
    if !held_size(words) then
      return false;
    end;
  elsif words != 0 then
    return false;
  end;
  if pending[c] then
    return kind != ORDINARY & (!hold | kind = NEW_PACKET);
  end;
  return kind = ORDINARY;
end;

function part_ok(load : boolean; size : lane_t; close : boolean) : boolean;
var
  left : words_t;
begin
  if !load | front_count = 0 then
    return !load & size = 0 & !close;
  end;
  if !front[0].hold then
    return size = 0 & close = front_started;
  end;
  left := front[0].words - front_words;
  if !front_started then
    return !close & size <= 7 & size <= left;
  end;
  if close then
    return size = left & size <= 7;
  end;
  return size >= 1 & size <= left;
end;

-- ----------------------------------------------------------------------------
-- Hold write
-- ----------------------------------------------------------------------------

procedure hold_write();
var
  c : channel_t;
  r : row_t;
begin
  c := launch.burst.channel;

  if launch.first then
    if held[c] then
      error "held burst finds its channel's entry in use";
    end;
    held[c] := true;
    in_buffer[c] := true;
    for i : row_t do
      written[c][i] := 0;
    end;
    if expect_next then
      if !(launch.burst.kind = NEW_PACKET & c = expect_channel) then
        error "held burst does not leave directly ahead of its next burst";
      end;
      expect_next := false;
      undefine expect_channel;
    end;
  elsif !held[c] then
    error "hold write to an entry that no burst owns";
  end;

  if launch.count > 0 then
    for j := launch.word to launch.word + launch.count - 1 do
      r := j / LANES;
      if written[c][r] != j % LANES then
        error "hold write out of word order";
      end;
      written[c][r] := written[c][r] + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Release
-- ----------------------------------------------------------------------------

procedure release_end();
var
  c : channel_t;
begin
  c := release_channel;
  held[c] := false;
  in_buffer[c] := false;
  undefine written[c];
  expect_next := true;
  expect_channel := c;

  release_active := false;
  undefine release_channel;
  undefine release_words;
  undefine release_step;
  undefine release_lane7;
  undefine release_presented;
end;

-- Row k is read and merged in release cycle k. Position 0 takes the open
-- word, or lane 7 of the row before, and positions 1 to 7 take lanes 0 to 6.
procedure release_cycle();
var
  c         : channel_t;
  n         : words_t;
  k         : step_t;
  used      : lane_t;
  row_words : lane_t;
begin
  c := release_channel;
  n := release_words;
  k := release_step;

  if k = 0 then
    used := 1;
  elsif 8 * k - 1 < n then
    if !release_lane7 then
      error "lane 7 of the previous row is lost";
    end;
    used := 1;
    release_presented := release_presented + 1;
  else
    used := 0;
  end;

  if 8 * k < n then
    row_words := smaller(LANES, n - 8 * k);
    if isundefined(written[c][k]) then
      error "release reads an entry that holds no burst";
    end;
    if written[c][k] != row_words then
      error "release reads a row before it is written";
    end;
    used := used + smaller(7, row_words);
    release_presented := release_presented + smaller(7, row_words);
    release_lane7 := row_words = LANES;
  else
    release_lane7 := false;
  end;

  if k = (n + 1) / 8 then
    if used = LANES then
      error "no position is left for the close word";
    end;
    if release_lane7 then
      error "release ends with a word in the lane 7 register";
    end;
    if release_presented != n then
      error "release presents a different number of words";
    end;
    release_end();
  else
    release_step := k + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Arrival at the launch stage
-- ----------------------------------------------------------------------------

procedure arrive();
var
  c : channel_t;
begin
  c := launch.burst.channel;
  launch.checked := true;

  if launch.burst.kind = ORDINARY then
    if held[c] then
      error "burst without pair arrives while its channel has a held burst";
    end;
    return;
  end;

  if !held[c] then
    error "pair burst arrives with no held burst";
  end;
  if launch.burst.hold & launch.burst.kind != NEW_PACKET then
    error "held pair burst does not start a packet";
  end;

  release_active := true;
  release_channel := c;
  release_words := launch.burst.held_words;
  release_step := 0;
  release_lane7 := false;
  release_presented := 0;
end;

procedure present();
var
  c : channel_t;
begin
  c := launch.burst.channel;
  if expect_next then
    if !(launch.first & launch.burst.kind != ORDINARY & c = expect_channel) then
      error "held burst does not leave directly ahead of its next burst";
    end;
    expect_next := false;
    undefine expect_channel;
  end;
  if in_buffer[c] then
    error "burst overtakes its channel's held burst";
  end;
end;

-- ----------------------------------------------------------------------------
-- Front
-- ----------------------------------------------------------------------------

ruleset c : channel_t; kind : kind_t; hold : boolean; words : words_t do
  rule "front sends a burst"
    burst_ok(c, kind, hold, words)
  ==>
  begin
    front[front_count].channel := c;
    front[front_count].kind := kind;
    front[front_count].hold := hold;
    if hold then
      front[front_count].words := words;
    else
      undefine front[front_count].words;
    end;
    if kind != ORDINARY then
      front[front_count].held_words := pending_words[c];
    else
      undefine front[front_count].held_words;
    end;
    front_count := front_count + 1;

    pending[c] := hold;
    if hold then
      pending_words[c] := words;
    else
      undefine pending_words[c];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Launch stage cycle
-- ----------------------------------------------------------------------------

ruleset grant : boolean; record_ready : boolean; load : boolean; size : lane_t; close : boolean do
  rule "cycle"
    part_ok(load, size, close)
  ==>
  var
    freed : boolean;
  begin
    freed := !launch_valid;

    -- record and arrival
    if launch_valid & !release_active then
      if !launch.has_record then
        launch.has_record := record_ready;
      end;
      if launch.has_record & !launch.checked then
        arrive();
      end;
    end;

    -- release, hold write or launch
    if release_active then
      if grant then
        release_cycle();
      end;
    elsif launch_valid & launch.checked then
      if launch.burst.hold then
        hold_write();
        freed := true;
      elsif grant then
        present();
        freed := true;
      end;
    end;

    -- next part from the front
    if freed & load then
      launch_valid := true;
      launch.burst := front[0];
      launch.first := !front_started;
      launch.count := size;
      launch.has_record := front_started;
      launch.checked := front_started;
      if front[0].hold then
        launch.word := front_words;
      else
        undefine launch.word;
      end;
      front_words := front_words + size;
      front_started := true;
      if close then
        for i := 0 to FRONT_DEPTH - 2 do
          front[i] := front[i + 1];
        end;
        undefine front[FRONT_DEPTH - 1];
        front_count := front_count - 1;
        front_words := 0;
        front_started := false;
      end;
    elsif freed then
      launch_valid := false;
      undefine launch;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine front;
  front_count := 0;
  front_started := false;
  front_words := 0;
  undefine pending_words;
  undefine launch;
  launch_valid := false;
  release_active := false;
  undefine release_channel;
  undefine release_words;
  undefine release_step;
  undefine release_lane7;
  undefine release_presented;
  undefine written;
  expect_next := false;
  undefine expect_channel;
  for c : channel_t do
    pending[c] := false;
    held[c] := false;
    in_buffer[c] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

liveness "every held burst can be released"
  forall c : channel_t do
    !in_buffer[c]
  end;
