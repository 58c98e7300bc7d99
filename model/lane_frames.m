-- ============================================================================
-- lane_frames.m  Lane buffer commit and resend, frame level
-- ============================================================================

-- ============================================================================
-- Sizes and variants
-- ============================================================================

const
  GROUP_WORDS        : 3;
  DEPTH              : 8;
  POINTER_SPAN       : 16;
  POINTER_BITS       : 4;
  COUNT_SPAN         : 4;

  -- Variants that must fail, set by the Makefile
  DIRECT_POINTER     : false;
  ROOM_FROM_POINTER  : false;
  HELD_STATE_CROSSES : false;

type
  Pointer   : 0..POINTER_SPAN-1;
  Address   : 0..DEPTH-1;
  Count     : 0..COUNT_SPAN-1;
  Position  : 0..GROUP_WORDS-1;
  Remaining : 0..GROUP_WORDS;

  Word : record
    group    : Count;
    position : Position;
  end;

  ReadState : enum { IDLE, SENDING, COMMIT_WAIT };

-- ============================================================================
-- State
-- ============================================================================

var
  -- Write side, adc_clk
  adc_reset          : boolean;
  line_flush_seen    : boolean;
  write_pointer      : Pointer;
  write_gray         : Pointer;
  write_gray_old     : Pointer;
  write_left         : Remaining;
  write_group        : Count;
  next_stored        : boolean;
  committed_copy     : Pointer;
  copy_count         : Count;
  count_seen         : Count;
  commit_seen        : Pointer;

  -- Read side, line_clk
  line_reset         : boolean;
  adc_flush_seen     : boolean;
  hold               : boolean;
  read_state         : ReadState;
  read_position      : Remaining;
  committed          : Pointer;
  committed_old      : Pointer;
  commit_count       : Count;
  commit_gray        : Count;
  commit_gray_old    : Count;
  write_seen         : Pointer;
  repeat             : boolean;
  frame_group        : Count;

  -- Reference state for the checks
  memory             : array [Address] of Word;
  store_index        : Count;
  last_committed     : Count;
  last_started       : Count;
  resets_over        : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function bit_and(left: Pointer; right: Pointer): Pointer;
var result: Pointer;
begin
  result := 0;
  for k: 0..POINTER_BITS-1 do
    if (left >> k) % 2 = 1 & (right >> k) % 2 = 1 then
      result := result + (1 << k);
    end;
  end;
  return result;
end;

-- Each bit of a value caught in its change window resolves old or new
function mix(old: Pointer; new: Pointer; mask: Pointer): Pointer;
begin
  return old ^ bit_and(old ^ new, mask);
end;

function gray(value: Pointer): Pointer;
begin
  return value ^ (value >> 1);
end;

function binary(code: Pointer): Pointer;
var result: Pointer;
begin
  result := code;
  for k: 1..POINTER_BITS-1 do
    result := result ^ (code >> k);
  end;
  return result;
end;

function distance(start: Pointer; finish: Pointer): Pointer;
begin
  return (finish + POINTER_SPAN - start) % POINTER_SPAN;
end;

function write_held(): boolean;
begin
  return adc_reset | line_flush_seen;
end;

function read_held(): boolean;
begin
  return line_reset | adc_flush_seen;
end;

function adc_flush_state(): boolean;
begin
  if HELD_STATE_CROSSES then
    return adc_reset | line_flush_seen;
  end;
  return adc_reset;
end;

function line_flush_state(): boolean;
begin
  if HELD_STATE_CROSSES then
    return line_reset | adc_flush_seen;
  end;
  return line_reset;
end;

procedure set_write_gray(code: Pointer);
begin
  if code != write_gray then
    write_gray_old := write_gray;
    write_gray := code;
  end;
end;

procedure set_committed(value: Pointer);
begin
  if DIRECT_POINTER & value != committed then
    committed_old := committed;
  end;
  committed := value;
end;

procedure set_commit_count(value: Count);
begin
  commit_count := value;
  if gray(value) != commit_gray then
    commit_gray_old := commit_gray;
    commit_gray := gray(value);
  end;
end;

procedure clear_memory();
begin
  for address: Address do
    undefine memory[address];
  end;
end;

-- ============================================================================
-- Flush of each side
-- ============================================================================

-- The buffer contents are dropped once both sides have let go of them
procedure empty_write_side();
begin
  write_pointer := 0;
  set_write_gray(0);
  write_left := 0;
  undefine write_group;
  next_stored := false;
  committed_copy := 0;
  copy_count := 0;
  if read_held() then
    clear_memory();
  end;
end;

procedure empty_read_side();
begin
  read_state := IDLE;
  undefine read_position;
  undefine frame_group;
  set_committed(0);
  set_commit_count(0);
  repeat := false;
  undefine last_committed;
  undefine last_started;
  clear_memory();
end;

procedure start_group(group: Count);
begin
  write_left := GROUP_WORDS;
  write_group := group;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "both sides out of reset, empty"
begin
  adc_reset := false;
  line_flush_seen := false;
  write_pointer := 0;
  write_gray := 0;
  undefine write_gray_old;
  write_left := 0;
  undefine write_group;
  next_stored := false;
  committed_copy := 0;
  copy_count := 0;
  count_seen := 0;
  if DIRECT_POINTER then
    commit_seen := 0;
  else
    undefine commit_seen;
  end;

  line_reset := false;
  adc_flush_seen := false;
  hold := false;
  read_state := IDLE;
  undefine read_position;
  committed := 0;
  undefine committed_old;
  commit_count := 0;
  commit_gray := 0;
  undefine commit_gray_old;
  write_seen := 0;
  repeat := false;
  undefine frame_group;

  clear_memory();
  store_index := 0;
  undefine last_committed;
  undefine last_started;
  resets_over := false;
end;

-- ============================================================================
-- Write side
-- ============================================================================

-- The decision for the next group may fall before the last word of the
-- current one is written, so room is counted from the end of the reserved group.
rule "group start"
  !adc_reset & write_left <= 1 & !next_stored
==>
var
  group_end : Pointer;
  used      : Pointer;
begin
  if !line_flush_seen then
    if ROOM_FROM_POINTER then
      group_end := write_pointer;
    else
      group_end := (write_pointer + write_left) % POINTER_SPAN;
    end;
    used := distance(committed_copy, group_end);
    assert used <= DEPTH "write side counts more words than the buffer holds";

    if used + GROUP_WORDS <= DEPTH then
      if write_left = 0 then
        start_group(store_index);
      else
        next_stored := true;
      end;
      store_index := (store_index + 1) % COUNT_SPAN;
    end;
  end;
end;

rule "write word"
  !write_held() & write_left > 0
==>
var address : Address;
begin
  address := write_pointer % DEPTH;
  assert read_held() | isundefined(memory[address].group) "write side overwrites an uncommitted word";
  memory[address].group := write_group;
  memory[address].position := GROUP_WORDS - write_left;

  write_pointer := (write_pointer + 1) % POINTER_SPAN;
  set_write_gray(gray(write_pointer));
  write_left := write_left - 1;

  if write_left = 0 then
    undefine write_group;
    if next_stored then
      start_group((store_index + COUNT_SPAN - 1) % COUNT_SPAN);
      next_stored := false;
    end;
  end;
end;

rule "copy follows committed count"
  !DIRECT_POINTER & !write_held() & binary(count_seen) % COUNT_SPAN != copy_count
==>
begin
  assert distance(committed_copy, write_pointer) >= GROUP_WORDS "commit arrives for a group that was not stored";
  committed_copy := (committed_copy + GROUP_WORDS) % POINTER_SPAN;
  copy_count := (copy_count + 1) % COUNT_SPAN;
end;

ruleset mask: Pointer do
  rule "sample committed count"
    !adc_reset & !DIRECT_POINTER & (!isundefined(commit_gray_old) | mask = 0) & mask < COUNT_SPAN
  ==>
  begin
    if isundefined(commit_gray_old) then
      count_seen := commit_gray;
    else
      count_seen := mix(commit_gray_old, commit_gray, mask);
      undefine commit_gray_old;
    end;

    -- A flush seen one edge after the count wins over the count
    if line_reset & !line_flush_seen then
      line_flush_seen := true;
      empty_write_side();
    end;
  end;

  rule "sample committed pointer"
    !adc_reset & DIRECT_POINTER & (!isundefined(committed_old) | mask = 0)
  ==>
  begin
    if isundefined(committed_old) then
      commit_seen := committed;
    else
      commit_seen := mix(committed_old, committed, mask);
      undefine committed_old;
    end;
    if line_reset & !line_flush_seen then
      line_flush_seen := true;
      empty_write_side();
    elsif !write_held() then
      committed_copy := commit_seen;
    end;
  end;
end;

rule "sample line flush"
  !adc_reset & line_flush_seen != line_flush_state()
==>
begin
  line_flush_seen := line_flush_state();
  if line_flush_seen then
    empty_write_side();
  end;
end;

-- ============================================================================
-- Read side
-- ============================================================================

rule "frame start"
  !read_held() & read_state = IDLE & !hold
  & distance(committed, binary(write_seen)) >= GROUP_WORDS
==>
var group : Count;
begin
  assert !isundefined(memory[committed % DEPTH].group) "frame starts on an unwritten word";
  assert memory[committed % DEPTH].position = 0 "frame starts inside a group";
  group := memory[committed % DEPTH].group;

  if !isundefined(last_committed) then
    assert group = (last_committed + 1) % COUNT_SPAN "frame skips or repeats a committed group";
  end;
  assert repeat = (!isundefined(last_started) & last_started = group) "repeat flag differs from the frame history";

  last_started := group;
  frame_group := group;
  read_state := SENDING;
  read_position := 0;
end;

rule "send word"
  !read_held() & read_state = SENDING & !hold
==>
var address : Address;
begin
  address := (committed + read_position) % DEPTH;
  assert !isundefined(memory[address].group) "frame reads an unwritten word";
  assert memory[address].group = frame_group & memory[address].position = read_position
         "frame mixes words of two groups";

  read_position := read_position + 1;
  if read_position = GROUP_WORDS then
    undefine read_position;
    read_state := COMMIT_WAIT;
  end;
end;

rule "hold abandons frame"
  !read_held() & read_state != IDLE & hold
==>
begin
  read_state := IDLE;
  undefine read_position;
  undefine frame_group;
  repeat := true;
end;

rule "commit"
  !read_held() & read_state = COMMIT_WAIT & !hold
==>
begin
  last_committed := frame_group;
  undefine last_started;

  for k: Position do
    undefine memory[(committed + k) % DEPTH];
  end;
  set_committed((committed + GROUP_WORDS) % POINTER_SPAN);
  set_commit_count((commit_count + 1) % COUNT_SPAN);

  repeat := false;
  read_state := IDLE;
  undefine frame_group;
end;

ruleset mask: Pointer do
  rule "sample write pointer"
    !line_reset & (!isundefined(write_gray_old) | mask = 0)
  ==>
  var
    seen  : Pointer;
    fill  : Pointer;
  begin
    if isundefined(write_gray_old) then
      seen := write_gray;
    else
      seen := mix(write_gray_old, write_gray, mask);
      undefine write_gray_old;
    end;

    -- A reset of the write side jumps the pointer by many bits, so the flush
    -- seen one edge later must win over a frame start from the mixed value.
    if adc_reset then
      write_seen := seen;
      if !adc_flush_seen then
        adc_flush_seen := true;
        empty_read_side();
      end;
    else
      if !read_held() then
        fill := distance(committed, binary(seen));
        assert fill >= distance(committed, binary(write_seen)) "write pointer moves backwards";
        assert fill <= DEPTH "write pointer runs past the committed pointer";
      end;
      write_seen := seen;
    end;
  end;
end;

rule "sample adc flush"
  !line_reset & adc_flush_seen != adc_flush_state()
==>
begin
  adc_flush_seen := adc_flush_state();
  if adc_flush_seen then
    empty_read_side();
  end;
end;

rule "hold rises"
  !hold
==>
begin
  hold := true;
end;

rule "hold falls"
  hold
==>
begin
  hold := false;
end;

-- ============================================================================
-- Resets
-- ============================================================================

rule "adc reset asserted"
  !adc_reset & !resets_over
==>
begin
  adc_reset := true;
  line_flush_seen := false;
  count_seen := 0;
  if DIRECT_POINTER then
    commit_seen := 0;
  end;
  empty_write_side();
end;

-- The minimum reset length lets the other side see the reset through its
-- synchronizers before it ends, and lets every older change settle.
rule "adc reset released"
  adc_reset & (line_reset | (adc_flush_seen & write_seen = 0 & isundefined(write_gray_old)))
==>
begin
  adc_reset := false;
  undefine commit_gray_old;
  undefine committed_old;
end;

rule "line reset asserted"
  !line_reset & !resets_over
==>
begin
  line_reset := true;
  adc_flush_seen := false;
  write_seen := 0;
  empty_read_side();
end;

rule "line reset released"
  line_reset & (adc_reset | (line_flush_seen & count_seen = 0 & isundefined(commit_gray_old)
                             & (!DIRECT_POINTER | (commit_seen = 0 & isundefined(committed_old)))))
==>
begin
  line_reset := false;
  undefine write_gray_old;
end;

-- Liveness must hold without help from a later reset
rule "no further resets"
  !resets_over
==>
begin
  resets_over := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "copy never passes the committed pointer"
  (write_held() | read_held())
  | distance(committed_copy, committed) <= distance(committed_copy, write_pointer);

-- Room is never lost for good: the copy trails only by the commits in flight
invariant "copy trails by the commits in flight"
  DIRECT_POINTER | write_held() | read_held()
  | committed = (committed_copy + GROUP_WORDS * ((commit_count + COUNT_SPAN - copy_count) % COUNT_SPAN)) % POINTER_SPAN;

invariant "fill within the buffer"
  (write_held() | read_held()) | distance(committed, write_pointer) <= DEPTH;

liveness "a whole frame can always be sent"
  read_state = COMMIT_WAIT;

cover "resend in progress"
  read_state = SENDING & repeat;

cover "buffer full from the write side"
  !write_held() & distance(committed_copy, write_pointer) + GROUP_WORDS > DEPTH;

cover "decision waits for the last word"
  next_stored;

cover "commit count in flight"
  !isundefined(commit_gray_old) & !write_held() & !read_held();
