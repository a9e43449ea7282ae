-- ============================================================================
-- context.m : context read, write and forwarding, S2 to S5
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and records
-- ----------------------------------------------------------------------------

const
  CHANNELS : 2;
  VALUES   : 3;

type
  channel_t : scalarset(CHANNELS);
  value_t   : scalarset(VALUES);
  role_t    : enum { OPEN, DATA, CLOSE };
  arrival_t : enum { NONE, OPEN_PART, DATA_PART, CLOSE_PART };

  part_t : record
    valid   : boolean;
    role    : role_t;
    channel : channel_t;
    value   : value_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- stages
  s2 : part_t;
  s3 : part_t;
  s4 : part_t;
  s5 : part_t;

  -- burst open at S1
  in_burst      : boolean;
  burst_channel : channel_t;

  -- macros and forwarding
  memory       : array [channel_t] of value_t;
  read_data    : value_t;
  bypass_valid : boolean;
  bypass_value : value_t;

  -- every write applied at once
  reference : array [channel_t] of value_t;

-- ----------------------------------------------------------------------------
-- Handshakes
-- ----------------------------------------------------------------------------

function move5(ready : boolean) : boolean;
begin
  return s5.valid & ready;
end;

function move4(ready : boolean) : boolean;
begin
  return s4.valid & (!s5.valid | move5(ready));
end;

function move3(ready : boolean) : boolean;
begin
  return s3.valid & (!s4.valid | move4(ready));
end;

function move2(ready : boolean) : boolean;
begin
  return s2.valid & (!s3.valid | move3(ready));
end;

-- data and close parts belong to the burst open at S1
function arrival_ok(arrival : arrival_t; c : channel_t; ready : boolean) : boolean;
begin
  if arrival = NONE then
    return true;
  end;
  if s2.valid & !move2(ready) then
    return false;
  end;
  if arrival = OPEN_PART then
    return !in_burst;
  end;
  return in_burst & c = burst_channel;
end;

procedure empty(var part : part_t);
begin
  undefine part;
  part.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Cycle
-- ----------------------------------------------------------------------------

ruleset arrival : arrival_t; c : channel_t; ready : boolean; written : value_t do
  rule "cycle"
    arrival_ok(arrival, c, ready)
  ==>
  var
    advance5      : boolean;
    advance4      : boolean;
    advance3      : boolean;
    advance2      : boolean;
    write         : boolean;
    write_channel : channel_t;
    read          : boolean;
    macro_out     : value_t;
    taken         : value_t;
  begin
    advance5 := move5(ready);
    advance4 := move4(ready);
    advance3 := move3(ready);
    advance2 := move2(ready);

    -- write on S4 to S5 with a close word
    write := advance4 & s4.role = CLOSE;
    if write then
      write_channel := s4.channel;
    end;

    -- read on S2 to S3 with an open word, old contents on a collision
    read := advance2 & s2.role = OPEN;
    if read then
      macro_out := memory[s2.channel];
    end;

    -- forwarding into S4
    if advance3 & s3.role = OPEN then
      if write & write_channel = s3.channel then
        taken := written;
      elsif bypass_valid then
        taken := bypass_value;
      else
        taken := read_data;
      end;
    end;

    -- bypass register at S3
    if read then
      bypass_valid := write & write_channel = s2.channel;
      if bypass_valid then
        bypass_value := written;
      else
        undefine bypass_value;
      end;
    elsif s3.valid & !advance3 & s3.role = OPEN then
      if write & write_channel = s3.channel then
        bypass_valid := true;
        bypass_value := written;
      end;
    elsif advance3 then
      undefine bypass_valid;
      undefine bypass_value;
    end;

    -- macro and reference
    if write then
      memory[write_channel] := written;
      reference[write_channel] := written;
    end;
    if read then
      read_data := macro_out;
    elsif advance3 then
      undefine read_data;
    end;

    -- stages
    if advance4 then
      s5.valid := true;
    elsif advance5 then
      s5.valid := false;
    end;

    if advance3 then
      s4 := s3;
      if s3.role = OPEN then
        s4.value := taken;
      end;
    elsif advance4 then
      empty(s4);
    end;

    if advance2 then
      s3 := s2;
    elsif advance3 then
      empty(s3);
    end;

    if arrival != NONE then
      s2.valid := true;
      s2.channel := c;
      undefine s2.value;
      switch arrival
      case OPEN_PART:
        s2.role := OPEN;
        in_burst := true;
        burst_channel := c;
      case DATA_PART:
        s2.role := DATA;
      case CLOSE_PART:
        s2.role := CLOSE;
        in_burst := false;
        undefine burst_channel;
      end;
    elsif advance2 then
      empty(s2);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- The macros keep their contents through a reset, so every start value is
-- explored.
ruleset first : value_t; second : value_t do
  startstate "reset"
  var
    index : 0..1;
  begin
    empty(s2);
    empty(s3);
    empty(s4);
    undefine s5;
    s5.valid := false;
    in_burst := false;
    undefine burst_channel;
    undefine read_data;
    undefine bypass_valid;
    undefine bypass_value;
    index := 0;
    for channel : channel_t do
      if index = 0 then
        memory[channel] := first;
      else
        memory[channel] := second;
      end;
      reference[channel] := memory[channel];
      index := 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "open part at S4 holds the reference value of its channel"
  s4.valid & s4.role = OPEN -> s4.value = reference[s4.channel];
