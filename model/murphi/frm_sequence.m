-- ---------------------------------------------------------------------------
-- frm_sequence.m    Lane decode packet state over control words
-- ---------------------------------------------------------------------------

-- Sizes and rule selection
--
-- SOP_CRC_RULE and RUNT_RULE keep the earlier rules so that each
-- counterexample can be reproduced. SOP_CRC_RULE 0 applies a CRC failure only
-- to the packet that a word closes, 1 also marks the packet that it opens.
-- RUNT_RULE 0 rewinds every runt, 1 removes only a runt that opened in the
-- same cycle, 2 removes every runt's blocks of the closing cycle in lane
-- decode and rewinds the rest at the start of that cycle's group.
const
  LANES        : 8;
  MIN_BLOCKS   : 8;
  CHANNELS     : 2;
  SOP_CRC_RULE : 1;
  RUNT_RULE    : 2;

type
  LaneT    : 0..LANES-1;
  HeldT    : 0..LANES;
  CountT   : 0..MIN_BLOCKS+1;
  ChannelT : 0..CHANNELS-1;
  EopT     : enum { EOP_NONE, EOP_FULL, EOP_SHORT, EOP_ERROR };
  EndT     : enum { END_EOP, END_CUT };

var
  -- Input position
  lane              : LaneT;

  -- Packet state
  open              : boolean;
  channel           : ChannelT;
  errored           : boolean;
  earlier           : CountT;
  held              : HeldT;
  opened_this_cycle : boolean;

  -- CRC state
  dirty             : boolean;

  -- Group of the current cycle
  group_before      : HeldT;
  rewind_in_group   : boolean;
  rewind_at_start   : boolean;

  -- Observer
  admitted          : boolean;
  faithful          : boolean;
  clean             : boolean;
  opened_bad_crc    : boolean;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function Saturate(count: 0..2*(MIN_BLOCKS+LANES)): CountT;
begin
  if count > MIN_BLOCKS then
    return MIN_BLOCKS + 1;
  end;
  return count;
end;

procedure ClosePacketState();
begin
  open := false;
  undefine channel;
  undefine errored;
  undefine earlier;
  undefine held;
  undefine opened_this_cycle;
  undefine faithful;
  undefine clean;
  undefine opened_bad_crc;
end;

procedure EndCycle();
begin
  if open then
    earlier := Saturate(earlier + held);
    held := 0;
    opened_this_cycle := false;
  end;
  group_before := 0;
  rewind_in_group := false;
  rewind_at_start := false;
  lane := 0;
end;

procedure NextLane();
begin
  if lane = LANES - 1 then
    EndCycle();
  else
    lane := lane + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Packet end
-- ---------------------------------------------------------------------------

-- Every end takes exactly one of three outcomes. A runt is dropped without a
-- descriptor, any other packet is committed, with the error bit when any
-- error was seen. A packet of MIN_BLOCKS blocks whose last block is short
-- holds fewer than 64 bytes, so it is a runt too.
procedure EndPacket(how: EndT; eop: EopT; crc_bad: boolean);
var
  total     : CountT;
  has_error : boolean;
begin
  assert admitted "end of a packet that was never admitted";
  total := Saturate(earlier + held);

  if total < MIN_BLOCKS | (total = MIN_BLOCKS & eop = EOP_SHORT) then
    -- Drop by removal and rewind
    cover total = MIN_BLOCKS "runt of minimum length dropped";
    if RUNT_RULE = 0 then
      if total > 0 then
        rewind_in_group := true;
      end;
    elsif RUNT_RULE = 1 then
      if opened_this_cycle then
        held := 0;
      elsif total > 0 then
        rewind_in_group := true;
      end;
    else
      held := 0;
      if earlier > 0 then
        assert group_before = 0 "rewind after other packets' blocks in the group";
        assert !rewind_at_start "second rewind in one group";
        rewind_at_start := true;
      end;
    end;
    if opened_this_cycle then
      assert held = 0 | RUNT_RULE = 0 "packet within one cycle reaches compaction";
    end;
  else
    -- Commit with or without error
    has_error := errored | crc_bad | how = END_CUT | eop = EOP_ERROR;
    if !has_error then
      assert faithful "corrupted packet committed as good";
      assert !opened_bad_crc "packet opened by a failed SOP word committed as good";
    end;
    if clean & how = END_EOP & !crc_bad & eop != EOP_ERROR then
      assert !has_error "clean packet committed with error";
    end;
  end;

  group_before := group_before + held;
  admitted := false;
  ClosePacketState();
end;

procedure OpenPacket(word_channel: ChannelT; crc_bad: boolean; corrupt: boolean);
begin
  assert !admitted "packet admitted while another is open";
  open := true;
  channel := word_channel;
  earlier := 0;
  held := 0;
  opened_this_cycle := true;
  errored := crc_bad & SOP_CRC_RULE = 1;
  admitted := true;
  faithful := !corrupt;
  clean := !crc_bad;
  opened_bad_crc := crc_bad;
end;

-- ---------------------------------------------------------------------------
-- Word decode
-- ---------------------------------------------------------------------------

procedure ControlWord(burst: boolean; sop: boolean; eop: EopT;
                      word_channel: ChannelT; corrupt: boolean);
var
  crc_bad : boolean;
begin
  crc_bad := corrupt | dirty;
  dirty := false;

  -- Closing part
  if open then
    if corrupt then
      faithful := false;
    end;
    if eop != EOP_NONE then
      EndPacket(END_EOP, eop, crc_bad);
    elsif burst & sop then
      EndPacket(END_CUT, eop, crc_bad);
    elsif burst & word_channel != channel then
      EndPacket(END_CUT, eop, crc_bad);
    elsif !burst | word_channel = channel then
      if crc_bad then
        errored := true;
        clean := false;
      end;
    else
      error "no rule for control word in an open packet";
    end;
  end;

  -- Opening part
  if burst & sop then
    OpenPacket(word_channel, crc_bad, corrupt);
  end;

  NextLane();
end;

procedure DataBlock(corrupt: boolean);
begin
  if corrupt then
    dirty := true;
  end;

  if open then
    if corrupt then
      faithful := false;
    end;
    assert !rewind_in_group "block placed after a rewound packet in one group";
    held := held + 1;
  end;

  NextLane();
end;

-- ---------------------------------------------------------------------------
-- Start state and words
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  lane := 0;
  dirty := false;
  group_before := 0;
  rewind_in_group := false;
  rewind_at_start := false;
  admitted := false;
  ClosePacketState();
end;

ruleset eop: EopT; word_channel: ChannelT; sop: boolean; corrupt: boolean do
  rule "burst control word"
    true
  ==>
  begin
    ControlWord(true, sop, eop, word_channel, corrupt);
  end;
end;

ruleset eop: EopT; corrupt: boolean do
  rule "idle control word"
    true
  ==>
  begin
    ControlWord(false, false, eop, 0, corrupt);
  end;
end;

ruleset corrupt: boolean do
  rule "data block"
    true
  ==>
  begin
    DataBlock(corrupt);
  end;
end;

rule "rx_valid gap"
  lane = 0
==>
begin
  EndCycle();
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "admission matches packet state"
  admitted = open;

invariant "a failed SOP word marks its packet"
  open & opened_bad_crc & SOP_CRC_RULE = 1 -> errored;

invariant "stored count within bounds"
  open -> earlier + held <= MIN_BLOCKS + 1 + LANES;
