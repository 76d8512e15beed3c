-- ---------------------------------------------------------------------------
-- frm_buffer.m    Packet buffer pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- Sizes and run selection
--
-- Three words of four segments stand for 256 words of sixteen. A packet needs
-- MIN_SEGMENTS stored segments for a descriptor, half a word as in the
-- design, so at most two packets end in one word. The input group of one
-- clk_core cycle is half a word. Packet numbers are renamed on every
-- retirement so that the oldest live packet is always number 0.
--
-- SKID and PLACES follow the gearbox, with three skid words and the output
-- register and one credit for each. CREDITS stands apart from PLACES only so
-- that one credit too many can be shown to overflow the skid buffer. READY
-- picks the fab_ready pattern of a run, 0 always high, 1 high every other
-- clk_fab cycle, 2 high two cycles in four. PACKET_LIMIT bounds the packets
-- of a run and MAX_LENGTH their stored segments, 0 leaving either free.
--
-- OVERFLOW_RULE keeps the earlier rule so that its counterexample can be
-- reproduced. 0 discards a packet that starts in the group in which the open
-- packet overflows, 1 places it from the rewound packet's first segment.
const
  WORDS         : 3;
  SEGMENTS      : 4;
  POSITIONS     : WORDS * SEGMENTS;
  SLICES        : SEGMENTS / 2;
  MIN_SEGMENTS  : 2;
  SKID          : 3;
  PLACES        : SKID + 1;
  CREDITS       : PLACES;
  PREFETCH      : 3;
  TAIL          : 4;
  DESC_ENTRIES  : 8;
  PACKETS       : 12;
  INDEXES       : 2;
  READY         : 0;
  PACKET_LIMIT  : 0;
  MAX_LENGTH    : 0;
  STALL_LIMIT   : 12;
  OVERFLOW_RULE : 1;

type
  PositionT : 0..POSITIONS-1;
  WordT     : 0..WORDS-1;
  SegmentT  : 0..SEGMENTS-1;
  HalfT     : 0..1;
  SliceT    : 0..SLICES-1;
  PacketT   : 0..PACKETS-1;
  IndexT    : 0..INDEXES-1;
  AgeT      : 0..3;

  TagT : record
    packet : PacketT;
    index  : IndexT;
    first  : boolean;
    last   : boolean;
  end;

  RowT : record
    valid   : boolean;
    word    : WordT;
    half    : array [HalfT] of TagT;
    present : array [HalfT] of boolean;
    written : boolean;
    flush   : boolean;
  end;

  DescriptorT : record
    last  : PositionT;
    errored : boolean;
  end;

  PendingT : record
    valid      : boolean;
    packet     : PacketT;
    descriptor : DescriptorT;
    age        : AgeT;
  end;

  LaneT : record
    valid : boolean;
    sop   : boolean;
    eop   : boolean;
    tag   : TagT;
  end;

  OutWordT : record
    valid : boolean;
    lane  : array [SegmentT] of LaneT;
  end;

  FateT : enum { FATE_OPEN, FATE_PENDING, FATE_GOOD, FATE_ERRORED, FATE_DONE };
  EndT  : enum { END_NONE, END_GOOD, END_ERROR, END_DROP };
  ShapeT : enum { SHAPE_NONE, SHAPE_CONTINUE, SHAPE_NEW, SHAPE_CONTINUE_TWO,
                  SHAPE_END_NEW, SHAPE_NEW_CONTINUE };

var
  -- Clock phase, 0 write slot, 1 read slot and clk_fab edge
  phase        : 0..1;

  -- Packet arriving from compaction
  input_open    : boolean;
  input_packet  : PacketT;
  input_length  : 0..MIN_SEGMENTS+1;
  input_index   : IndexT;
  input_discard : boolean;
  opened        : 0..PACKET_LIMIT;

  -- Writer
  write_position : PositionT;
  start_position : PositionT;
  stored         : 0..POSITIONS;
  occupied       : 0..POSITIONS;
  copy           : TagT;
  fill           : array [SliceT] of RowT;
  waiting        : array [SliceT] of RowT;
  pending        : array [0..1] of PendingT;

  -- Descriptor FIFO
  tail_count     : 0..TAIL;
  tail           : array [0..TAIL-1] of DescriptorT;
  desc_count     : 0..DESC_ENTRIES;
  desc_sram      : array [0..DESC_ENTRIES-1] of DescriptorT;

  -- Data SRAMs
  data_sram      : array [WordT] of array [SegmentT] of TagT;

  -- Reader
  read_position  : PositionT;
  at_start       : boolean;
  prefetch_count : 0..PREFETCH;
  prefetch       : array [0..PREFETCH-1] of DescriptorT;
  credits        : 0..CREDITS;
  read_word      : OutWordT;
  read_full      : boolean;
  launch_full    : boolean;

  -- Gearbox
  credit_return  : 0..1;
  skid_count     : 0..SKID;
  output_full    : boolean;
  fab_cycle      : 0..3;

  -- Observer
  live           : 0..PACKETS;
  fate           : array [PacketT] of FateT;
  in_packet      : boolean;
  expect_index   : IndexT;
  stall          : 0..STALL_LIMIT;

-- ---------------------------------------------------------------------------
-- Position helpers
-- ---------------------------------------------------------------------------

function WordOf(position: PositionT): WordT;
begin
  return position / SEGMENTS;
end;

function SliceOf(position: PositionT): SliceT;
begin
  return (position % SEGMENTS) / 2;
end;

function HalfOf(position: PositionT): HalfT;
begin
  return position % 2;
end;

function Distance(origin: PositionT; target: PositionT): 0..POSITIONS-1;
begin
  return (target + POSITIONS - origin) % POSITIONS;
end;

procedure ClearRow(var row: RowT);
begin
  undefine row;
  row.valid := false;
end;

function Holds(row: RowT; h: HalfT; packet: PacketT): boolean;
begin
  if !row.valid then
    return false;
  end;
  if !row.present[h] | isundefined(row.half[h].packet) then
    return false;
  end;
  return row.half[h].packet = packet;
end;

procedure DropHalf(var row: RowT; h: HalfT; packet: PacketT);
begin
  if Holds(row, h, packet) then
    undefine row.half[h];
    row.present[h] := false;
  end;
end;

procedure ClearWord(var word: OutWordT);
begin
  undefine word;
  word.valid := false;
end;

-- ---------------------------------------------------------------------------
-- Packet renaming
-- ---------------------------------------------------------------------------

-- Retired tags become undefined, so a stale segment that is read is caught
-- as an undefined value.
procedure RetireTag(var tag: TagT);
begin
  if !isundefined(tag.packet) then
    if tag.packet = 0 then
      undefine tag;
    else
      tag.packet := tag.packet - 1;
    end;
  end;
end;

procedure DropTag(var tag: TagT; packet: PacketT);
begin
  if !isundefined(tag.packet) then
    if tag.packet = packet then
      undefine tag;
    end;
  end;
end;

procedure RetireWord(var word: OutWordT);
begin
  if word.valid then
    for s: SegmentT do
      if word.lane[s].valid then
        RetireTag(word.lane[s].tag);
      end;
    end;
  end;
end;

procedure RetireOldest();
begin
  assert live > 0 "retirement with no live packet";

  for w: WordT do
    for s: SegmentT do
      RetireTag(data_sram[w][s]);
    end;
  end;
  for k: SliceT do
    for h: HalfT do
      if fill[k].valid then
        RetireTag(fill[k].half[h]);
      end;
      if waiting[k].valid then
        RetireTag(waiting[k].half[h]);
      end;
    end;
  end;
  RetireTag(copy);
  RetireWord(read_word);

  for i := 0 to 1 do
    if pending[i].valid then
      assert pending[i].packet > 0 "pending packet retired";
      pending[i].packet := pending[i].packet - 1;
    end;
  end;
  if input_open & !input_discard then
    assert input_packet > 0 "open packet retired";
    input_packet := input_packet - 1;
  end;

  for p := 0 to PACKETS - 2 do
    if p + 1 < live then
      fate[p] := fate[p + 1];
    else
      undefine fate[p];
    end;
  end;
  undefine fate[PACKETS - 1];
  live := live - 1;
end;

procedure RetireDone();
begin
  while live > 0 & fate[0] = FATE_DONE do
    RetireOldest();
  end;
end;

-- ---------------------------------------------------------------------------
-- Writer
-- ---------------------------------------------------------------------------

procedure PlaceSegment(position: PositionT; tag: TagT);
var
  k : SliceT;
  h : HalfT;
  w : WordT;
begin
  k := SliceOf(position);
  h := HalfOf(position);
  w := WordOf(position);

  if fill[k].valid & fill[k].word = w then
    cover fill[k].written "partial row written again";
    fill[k].half[h] := tag;
    fill[k].present[h] := true;
    fill[k].written := false;
  else
    assert h = 0 "row started at its second segment";
    if fill[k].valid & !fill[k].written then
      assert !waiting[k].valid "slice holds three rows";
      waiting[k] := fill[k];
    end;
    ClearRow(fill[k]);
    fill[k].valid := true;
    fill[k].word := w;
    fill[k].half[0] := tag;
    fill[k].present[0] := true;
    fill[k].present[1] := false;
    fill[k].written := false;
    fill[k].flush := false;
  end;
end;

procedure MarkLast(position: PositionT);
var
  k : SliceT;
  h : HalfT;
  w : WordT;
begin
  k := SliceOf(position);
  h := HalfOf(position);
  w := WordOf(position);

  if fill[k].valid & fill[k].word = w then
    fill[k].half[h].last := true;
    if !fill[k].written then
      fill[k].flush := true;
    end;
  end;
  if waiting[k].valid & waiting[k].word = w then
    waiting[k].half[h].last := true;
  end;
  if !isundefined(data_sram[w][position % SEGMENTS].packet) then
    if data_sram[w][position % SEGMENTS].packet = input_packet then
      data_sram[w][position % SEGMENTS].last := true;
    end;
  end;
end;

-- A rewind returns the writer to the packet's first segment. Rows that held
-- only the packet's segments are cancelled. The slice that shares a row with
-- the previous packet's last segment gets that row back from the SOP copy.
procedure Rewind();
var
  k : SliceT;
  w : WordT;
begin
  DropTag(copy, input_packet);
  for wd: WordT do
    for s: SegmentT do
      DropTag(data_sram[wd][s], input_packet);
    end;
  end;
  for j: SliceT do
    for h: HalfT do
      DropHalf(fill[j], h, input_packet);
      DropHalf(waiting[j], h, input_packet);
    end;
    if waiting[j].valid then
      if !waiting[j].present[0] & !waiting[j].present[1] then
        ClearRow(waiting[j]);
      end;
    end;
    if fill[j].valid then
      if !fill[j].present[0] & !fill[j].present[1] then
        ClearRow(fill[j]);
      end;
    end;
  end;

  -- Shared row
  if HalfOf(start_position) = 1 then
    k := SliceOf(start_position);
    w := WordOf(start_position);
    if fill[k].valid & fill[k].word = w then
      assert fill[k].present[0] "shared row lost its first segment";
    elsif waiting[k].valid & waiting[k].word = w then
      assert !fill[k].valid "shared row waits behind another row";
      fill[k] := waiting[k];
      ClearRow(waiting[k]);
    else
      cover true "rewind restores the shared row from the SOP copy";
      ClearRow(fill[k]);
      fill[k].valid := true;
      fill[k].word := w;
      fill[k].half[0] := copy;
      fill[k].present[0] := true;
      fill[k].present[1] := false;
      fill[k].written := true;
      fill[k].flush := false;
    end;
  end;
  undefine copy;

  write_position := start_position;
  occupied := occupied - stored;
  stored := 0;
  undefine start_position;

  assert input_packet = live - 1 "dropped packet is not the newest";
  undefine fate[input_packet];
  live := live - 1;
end;

procedure Commit(with_error: boolean);
var
  last : PositionT;
  slot : 0..1;
begin
  last := (write_position + POSITIONS - 1) % POSITIONS;
  MarkLast(last);

  assert !pending[1].valid "third pending commit";
  slot := 1;
  if !pending[0].valid then
    slot := 0;
  end;
  pending[slot].valid := true;
  pending[slot].packet := input_packet;
  pending[slot].descriptor.last := last;
  pending[slot].descriptor.errored := with_error;
  pending[slot].age := 0;
  fate[input_packet] := FATE_PENDING;
end;

procedure EndPacket(how: EndT);
begin
  if !input_discard then
    if how = END_DROP then
      cover input_length = MIN_SEGMENTS "runt of minimum length rewound";
      Rewind();
    else
      Commit(how = END_ERROR);
    end;
    undefine copy;
    undefine start_position;
    stored := 0;
  end;
  input_open := false;
  undefine input_packet;
  undefine input_length;
  undefine input_index;
  input_discard := false;
end;

procedure OpenPacket(full: boolean);
begin
  if PACKET_LIMIT > 0 then
    opened := opened + 1;
  end;
  input_open := true;
  input_length := 0;
  input_index := 0;
  input_discard := full | occupied = POSITIONS;
  assert !input_discard | occupied = POSITIONS "packet discarded at its start with room in the buffer";
  if input_discard then
    input_length := MIN_SEGMENTS + 1;
    undefine input_index;
  else
    assert live < PACKETS "packet numbers exhausted";
    input_packet := live;
    fate[live] := FATE_OPEN;
    live := live + 1;
    start_position := write_position;
    stored := 0;
  end;
end;

procedure Block(var overflow: boolean);
var
  tag : TagT;
  k   : SliceT;
begin
  if input_length <= MIN_SEGMENTS then
    input_length := input_length + 1;
  end;

  overflow := false;
  if input_discard then
    return;
  end;

  -- Overflow discards the rest of the packet
  if occupied = POSITIONS then
    cover true "overflow rewinds the open packet";
    Rewind();
    input_discard := true;
    input_length := MIN_SEGMENTS + 1;
    undefine input_packet;
    undefine input_index;
    overflow := true;
    return;
  end;

  tag.packet := input_packet;
  tag.index := input_index;
  tag.first := stored = 0;
  tag.last := false;

  if stored = 0 then
    undefine copy;
    if HalfOf(write_position) = 1 then
      k := SliceOf(write_position);
      assert fill[k].valid & fill[k].word = WordOf(write_position) "shared row missing at SOP";
      copy := fill[k].half[0];
    end;
  end;

  PlaceSegment(write_position, tag);
  write_position := (write_position + 1) % POSITIONS;
  occupied := occupied + 1;
  stored := stored + 1;
  input_index := (input_index + 1) % INDEXES;
end;

-- ---------------------------------------------------------------------------
-- Write slot
-- ---------------------------------------------------------------------------

procedure WriteSlices();
var
  base : SegmentT;
begin
  for k: SliceT do
    base := 2 * k;
    if waiting[k].valid then
      for h: HalfT do
        data_sram[waiting[k].word][base + h] := waiting[k].half[h];
      end;
      ClearRow(waiting[k]);
    elsif fill[k].valid then
      if !fill[k].written & (fill[k].flush | (fill[k].present[0] & fill[k].present[1])) then
        for h: HalfT do
          data_sram[fill[k].word][base + h] := fill[k].half[h];
        end;
        fill[k].written := true;
        fill[k].flush := false;
        if fill[k].present[0] & fill[k].present[1] then
          ClearRow(fill[k]);
        end;
      end;
    end;
  end;
end;

function RowsUnwritten(packet: PacketT): boolean;
begin
  for k: SliceT do
    for h: HalfT do
      if Holds(waiting[k], h, packet) then
        return true;
      end;
      if Holds(fill[k], h, packet) & !fill[k].written then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A packet commits in the slot that writes the last of its rows, so its
-- descriptor never reaches the reader ahead of its data.
procedure CommitPending();
begin
  while pending[0].valid & !RowsUnwritten(pending[0].packet) do
    assert tail_count < TAIL "descriptor tail queue overflow";
    tail[tail_count] := pending[0].descriptor;
    tail_count := tail_count + 1;
    if pending[0].descriptor.errored then
      fate[pending[0].packet] := FATE_ERRORED;
    else
      fate[pending[0].packet] := FATE_GOOD;
    end;
    pending[0] := pending[1];
    undefine pending[1];
    pending[1].valid := false;
  end;

  for i := 0 to 1 do
    if pending[i].valid then
      assert pending[i].age < 2 "commit later than two slots after the end segment";
      pending[i].age := pending[i].age + 1;
    end;
  end;
end;

procedure PushPair();
begin
  if tail_count >= 2 & (desc_count > 0 | prefetch_count = PREFETCH) then
    assert desc_count + 2 <= DESC_ENTRIES "descriptor SRAM overflow";
    desc_sram[desc_count] := tail[0];
    desc_sram[desc_count + 1] := tail[1];
    desc_count := desc_count + 2;
    for i := 0 to TAIL - 3 do
      tail[i] := tail[i + 2];
    end;
    undefine tail[TAIL - 2];
    undefine tail[TAIL - 1];
    tail_count := tail_count - 2;
  end;
end;

-- ---------------------------------------------------------------------------
-- Read slot
-- ---------------------------------------------------------------------------

-- Word numbers are renamed so that the reader's word is always word 0. The
-- ring has no fixed origin, so this only merges states that differ by a
-- rotation of the whole buffer.
function Back(position: PositionT): PositionT;
begin
  return (position + POSITIONS - SEGMENTS) % POSITIONS;
end;

procedure BackDescriptor(var descriptor: DescriptorT);
begin
  if !isundefined(descriptor.last) then
    descriptor.last := Back(descriptor.last);
  end;
end;

procedure BackRow(var row: RowT);
begin
  if row.valid then
    row.word := (row.word + WORDS - 1) % WORDS;
  end;
end;

procedure RotateWords();
var
  first : array [SegmentT] of TagT;
begin
  first := data_sram[0];
  for w := 0 to WORDS - 2 do
    data_sram[w] := data_sram[w + 1];
  end;
  data_sram[WORDS - 1] := first;

  for k: SliceT do
    BackRow(fill[k]);
    BackRow(waiting[k]);
  end;
  for i := 0 to 1 do
    if pending[i].valid then
      BackDescriptor(pending[i].descriptor);
    end;
  end;
  for i := 0 to TAIL - 1 do
    BackDescriptor(tail[i]);
  end;
  for i := 0 to DESC_ENTRIES - 1 do
    BackDescriptor(desc_sram[i]);
  end;
  for i := 0 to PREFETCH - 1 do
    BackDescriptor(prefetch[i]);
  end;

  write_position := Back(write_position);
  if !isundefined(start_position) then
    start_position := Back(start_position);
  end;
  read_position := Back(read_position);
end;

procedure PopPrefetch();
begin
  for i := 0 to PREFETCH - 2 do
    prefetch[i] := prefetch[i + 1];
  end;
  undefine prefetch[PREFETCH - 1];
  prefetch_count := prefetch_count - 1;
end;

-- The data check runs on the word as it is read. The gearbox only stores
-- and forwards words, so after the read it is modelled by its occupancy.
procedure CheckWord();
var
  tag : TagT;
begin
  for s: SegmentT do
    if read_word.lane[s].valid then
      tag := read_word.lane[s].tag;
      assert !isundefined(tag.packet) "segment of no live packet delivered";
      assert live > 0 "segment delivered with no live packet";
      assert tag.packet = 0 "segment delivered out of packet order";
      assert fate[0] = FATE_GOOD "segment of an uncommitted or errored packet delivered";
      assert read_word.lane[s].sop = tag.first "sop mark misplaced";
      assert read_word.lane[s].eop = tag.last "eop mark misplaced";
      if tag.first then
        assert !in_packet "sop inside a packet";
        in_packet := true;
      else
        assert in_packet "segment outside a packet";
        assert tag.index = expect_index "segment lost or repeated";
      end;
      expect_index := (tag.index + 1) % INDEXES;
      if tag.last then
        in_packet := false;
        undefine expect_index;
        fate[0] := FATE_DONE;
        RetireDone();
      end;
    end;
  end;
end;

procedure ReadWord();
var
  word      : WordT;
  offset    : SegmentT;
  covered   : 0..SEGMENTS;
  deliver   : boolean;
  d         : 0..PREFETCH;
  distance  : 0..POSITIONS-1;
  ends      : 0..PREFETCH;
  start     : boolean;
  found     : boolean;
  result    : OutWordT;
begin
  word := WordOf(read_position);
  offset := read_position % SEGMENTS;
  ClearWord(result);
  result.valid := true;
  for s: SegmentT do
    result.lane[s].valid := false;
  end;

  -- Committed segments of this word
  covered := 0;
  deliver := false;
  d := 0;
  start := at_start;
  for s: SegmentT do
    if s >= offset & d < prefetch_count then
      distance := s - offset;
      while d < prefetch_count & Distance(read_position, prefetch[d].last) < distance do
        d := d + 1;
        start := true;
      end;
      if d < prefetch_count then
        covered := covered + 1;
        if !prefetch[d].errored then
          deliver := true;
          result.lane[s].valid := true;
          result.lane[s].sop := start;
          result.lane[s].eop := Distance(read_position, prefetch[d].last) = distance;
          result.lane[s].tag := data_sram[word][s];
        end;
        start := false;
      end;
    end;
  end;

  -- Four credits cover the loop from a read to the take at the output, so
  -- with fab_ready always high no read waits.
  if READY = 0 then
    assert !(covered > 0 & deliver & credits = 0) "read waits for a credit with fab_ready high";
  end;
  cover READY = 0 | (covered > 0 & deliver & credits = 0) "read waits for a credit";
  if covered = 0 | (deliver & credits = 0) then
    return;
  end;
  cover offset + covered < SEGMENTS "word left to be read again";

  -- Issue
  if deliver then
    credits := credits - 1;
    read_full := true;
    read_word := result;
  end;

  -- Advance past finished descriptors
  ends := 0;
  for i := 0 to PREFETCH - 1 do
    if ends < prefetch_count then
      if Distance(read_position, prefetch[ends].last) < covered then
        ends := ends + 1;
      end;
    end;
  end;
  at_start := false;
  for i := 1 to PREFETCH do
    if i <= ends then
      -- The oldest errored packet is the one masked here
      if prefetch[0].errored then
        found := false;
        for p: PacketT do
          if !found & p < live then
            if fate[p] = FATE_ERRORED then
              fate[p] := FATE_DONE;
              found := true;
            end;
          end;
        end;
        assert found "masked descriptor with no errored packet";
        cover true "errored packet masked";
      end;
      if Distance(read_position, prefetch[0].last) = covered - 1 then
        at_start := true;
      end;
      PopPrefetch();
    end;
  end;

  read_position := (read_position + covered) % POSITIONS;
  if read_position % SEGMENTS = 0 then
    occupied := occupied - SEGMENTS;
    RotateWords();
  end;
  RetireDone();

  if deliver then
    CheckWord();
    ClearWord(read_word);
  end;
end;

procedure FetchDescriptors();
begin
  if desc_count > 0 then
    if prefetch_count + 2 <= PREFETCH then
      prefetch[prefetch_count] := desc_sram[0];
      prefetch[prefetch_count + 1] := desc_sram[1];
      prefetch_count := prefetch_count + 2;
      for i := 0 to DESC_ENTRIES - 3 do
        desc_sram[i] := desc_sram[i + 2];
      end;
      undefine desc_sram[DESC_ENTRIES - 2];
      undefine desc_sram[DESC_ENTRIES - 1];
      desc_count := desc_count - 2;
    end;
  else
    cover tail_count > 0 & prefetch_count < PREFETCH "reader takes from the tail queue";
    while tail_count > 0 & prefetch_count < PREFETCH do
      prefetch[prefetch_count] := tail[0];
      prefetch_count := prefetch_count + 1;
      for i := 0 to TAIL - 2 do
        tail[i] := tail[i + 1];
      end;
      undefine tail[TAIL - 1];
      tail_count := tail_count - 1;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Gearbox
-- ---------------------------------------------------------------------------

function Ready(): boolean;
begin
  switch READY
  case 0:
    return true;
  case 1:
    return fab_cycle = 0;
  case 2:
    return fab_cycle < 2;
  end;
  return false;
end;

procedure NextFabCycle();
begin
  switch READY
  case 1:
    fab_cycle := (fab_cycle + 1) % 2;
  case 2:
    fab_cycle := (fab_cycle + 1) % 4;
  end;
end;

-- A word taken at the output frees its place, and the credit reaches the
-- reader in its next read slot. A word that arrives while the output register
-- and the skid buffer are empty goes straight to the output register.
procedure FabEdge();
begin
  if output_full & Ready() then
    output_full := false;
    credit_return := 1;
  end;

  if !output_full & skid_count > 0 then
    output_full := true;
    skid_count := skid_count - 1;
  end;

  if launch_full then
    if !output_full then
      output_full := true;
    else
      assert skid_count < SKID "skid buffer overflow";
      skid_count := skid_count + 1;
    end;
    launch_full := false;
  end;

  NextFabCycle();
end;

-- ---------------------------------------------------------------------------
-- Input group
-- ---------------------------------------------------------------------------

-- A group is what compaction hands over in one cycle, at most half a word.
-- Lane decode removes every block that a runt has in its closing cycle, so a
-- rewind is always the first event of a group, and a packet that starts in a
-- group cannot end in it. A runt of MIN_SEGMENTS stored segments stands for
-- a packet of 8 blocks with fewer than 64 bytes.
function GroupValid(pre: EndT; shape: ShapeT; ending: EndT): boolean;
var
  length : 0..MIN_SEGMENTS + 1;
  open   : boolean;
begin
  if ending = END_DROP then
    return false;
  end;

  -- End before the first block
  open := input_open;
  length := 0;
  if open then
    length := input_length;
  end;
  if pre != END_NONE then
    if !open then return false; end;
    if pre = END_DROP & (length = 0 | length > MIN_SEGMENTS) then return false; end;
    if pre != END_DROP & length < MIN_SEGMENTS then return false; end;
    open := false;
    length := 0;
  end;

  -- Blocks
  if PACKET_LIMIT > 0 & opened = PACKET_LIMIT then
    if shape = SHAPE_NEW | shape = SHAPE_NEW_CONTINUE | shape = SHAPE_END_NEW then
      return false;
    end;
  end;

  if MAX_LENGTH > 0 & open then
    if shape = SHAPE_CONTINUE & length + 1 > MAX_LENGTH then return false; end;
    if shape = SHAPE_CONTINUE_TWO & length + 2 > MAX_LENGTH then return false; end;
    if shape = SHAPE_END_NEW & length + 1 > MAX_LENGTH then return false; end;
  end;

  switch shape
  case SHAPE_NONE:
    return ending = END_NONE;
  case SHAPE_NEW, SHAPE_NEW_CONTINUE:
    return !open & ending = END_NONE;
  case SHAPE_CONTINUE:
    return open & (ending = END_NONE | length + 1 >= MIN_SEGMENTS);
  case SHAPE_CONTINUE_TWO:
    return open & (ending = END_NONE | length + 2 >= MIN_SEGMENTS);
  case SHAPE_END_NEW:
    return open & ending != END_NONE & length + 1 >= MIN_SEGMENTS;
  end;
  return false;
end;

procedure Group(pre: EndT; shape: ShapeT; ending: EndT);
var
  overflow : boolean;
begin
  if pre != END_NONE then
    EndPacket(pre);
  end;

  switch shape
  case SHAPE_NONE:
  case SHAPE_NEW:
    OpenPacket(false);
    Block(overflow);
  case SHAPE_CONTINUE:
    Block(overflow);
    if ending != END_NONE then
      EndPacket(ending);
    end;
  case SHAPE_CONTINUE_TWO:
    Block(overflow);
    Block(overflow);
    if ending != END_NONE then
      EndPacket(ending);
    end;
  case SHAPE_END_NEW:
    Block(overflow);
    EndPacket(ending);
    cover OVERFLOW_RULE = 0 | overflow "packet starts where an overflowed packet was rewound";
    OpenPacket(overflow & OVERFLOW_RULE = 0);
    Block(overflow);
  case SHAPE_NEW_CONTINUE:
    OpenPacket(false);
    Block(overflow);
    Block(overflow);
  end;
end;

-- Positions outside the stored range hold nothing that is read again, so
-- their contents are dropped to keep states apart only by live data.
procedure Scrub();
var
  stored_range : 0..POSITIONS;
begin
  stored_range := occupied - read_position % SEGMENTS;
  for w: WordT do
    for s: SegmentT do
      if Distance(read_position, w * SEGMENTS + s) >= stored_range then
        undefine data_sram[w][s];
      end;
    end;
  end;
end;

function Queued(): 0..DESC_ENTRIES + TAIL + PREFETCH + 2;
begin
  return tail_count + desc_count + prefetch_count
       + (pending[0].valid ? 1 : 0) + (pending[1].valid ? 1 : 0);
end;

function Drained(): boolean;
begin
  return !input_open & live = 0 & !pending[0].valid
       & tail_count = 0 & desc_count = 0 & prefetch_count = 0
       & !read_full & !launch_full & skid_count = 0 & !output_full;
end;

-- ---------------------------------------------------------------------------
-- Start state and clock
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  undefine fate;
  phase := 0;

  input_open := false;
  undefine input_packet;
  undefine input_length;
  undefine input_index;
  input_discard := false;
  opened := 0;

  write_position := 0;
  undefine start_position;
  stored := 0;
  occupied := 0;
  undefine copy;
  for k: SliceT do
    ClearRow(fill[k]);
    ClearRow(waiting[k]);
  end;
  for i := 0 to 1 do
    undefine pending[i];
    pending[i].valid := false;
  end;

  tail_count := 0;
  undefine tail;
  desc_count := 0;
  undefine desc_sram;
  undefine data_sram;

  read_position := 0;
  at_start := true;
  prefetch_count := 0;
  undefine prefetch;
  credits := CREDITS;
  ClearWord(read_word);
  read_full := false;
  launch_full := false;

  credit_return := 0;
  skid_count := 0;
  output_full := false;
  fab_cycle := 0;

  live := 0;
  in_packet := false;
  undefine expect_index;
  stall := 0;
end;

-- A cycle with an empty group and no packet open is a quiet cycle. In a run
-- of quiet cycles the buffer must drain, with progress in every
-- STALL_LIMIT cycles, so a stuck state fails an assertion.
ruleset pre: EndT; shape: ShapeT; ending: EndT do
  rule "clk_core cycle"
    GroupValid(pre, shape, ending)
  ==>
  var
    before_live     : 0..PACKETS;
    before_occupied : 0..POSITIONS;
    before_read     : PositionT;
    before_queued   : 0..DESC_ENTRIES + TAIL + PREFETCH + 2;
    taken           : boolean;
    was_drained     : boolean;
  begin
    was_drained := Drained();
    before_live := live;
    before_occupied := occupied;
    before_read := read_position;
    before_queued := Queued();
    taken := phase = 1 & output_full & Ready();

    if phase = 0 then
      -- Write slot
      assert !launch_full "launch register still full";
      launch_full := read_full;
      read_full := false;
      WriteSlices();
      PushPair();
      CommitPending();
    else
      -- Read slot and clk_fab edge
      ReadWord();
      FetchDescriptors();
      FabEdge();
      credits := credits + credit_return;
      credit_return := 0;
    end;

    Group(pre, shape, ending);
    Scrub();
    phase := 1 - phase;

    -- Drain progress
    cover !was_drained & Drained() "buffer drained";
    if input_open | shape != SHAPE_NONE | pre != END_NONE | Drained() then
      stall := 0;
    elsif taken | live != before_live | occupied != before_occupied
          | read_position != before_read | Queued() != before_queued then
      stall := 0;
    else
      assert stall + 1 < STALL_LIMIT "buffer does not drain";
      stall := stall + 1;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "credits cover the output register and skid buffer"
  credits + credit_return + skid_count + (output_full ? 1 : 0)
    + (read_full ? 1 : 0) + (launch_full ? 1 : 0) = CREDITS;

invariant "occupancy within the buffer"
  occupied <= POSITIONS;

-- Output two cycles in four
cover "skid buffer full"
  READY != 2 | skid_count = SKID;

-- Short packets only
cover "descriptor SRAM holds a pair"
  MAX_LENGTH = 0 | desc_count > 0;
