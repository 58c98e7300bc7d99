-- ============================================================================
-- lane_cycles.m  Frame builder pipeline, one line_clk edge per step
-- ============================================================================

-- ============================================================================
-- Sizes and variants
-- ============================================================================

const
  FRAME_WORDS        : 8;
  SPACING            : 12;
  COMMIT_DELAY       : 4;
  ABANDON_LIMIT      : 4;
  RELEASE_LIMIT      : 6;
  READY_GROUPS       : 2;

  -- No start decision is loaded in the edge that decides a commit
  COMMIT_CYCLE_STALL : true;

type
  WordIndex   : 0..FRAME_WORDS-1;
  TailCount   : 1..COMMIT_DELAY-1;
  SinceSync   : 0..SPACING;
  Groups      : 0..READY_GROUPS;
  HoldAge     : 0..ABANDON_LIMIT+1;
  LowEdges    : 0..RELEASE_LIMIT;

  BuilderState : enum { IDLE, FRAME, TAIL };

-- ============================================================================
-- State
-- ============================================================================

var
  -- Frame builder registers
  hold_stage1      : boolean;
  hold_stage2      : boolean;
  start_ok         : boolean;
  state            : BuilderState;
  word_index       : WordIndex;
  tail_count       : TailCount;
  hold_at_sync     : boolean;
  since_sync       : SinceSync;
  repeat           : boolean;
  groups_ready     : Groups;

  -- Pin history and frame windows for the checks
  pin_1            : boolean;
  pin_2            : boolean;
  pin_3            : boolean;
  steady_1         : boolean;
  steady_2         : boolean;
  steady_3         : boolean;
  window_definite  : boolean;
  window_possible  : boolean;
  group_attempted  : boolean;
  hold_age         : HoldAge;
  release_pending  : boolean;
  low_edges        : LowEdges;
  just_committed   : boolean;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after line reset"
begin
  hold_stage1 := false;
  hold_stage2 := false;
  start_ok := false;
  state := IDLE;
  undefine word_index;
  undefine tail_count;
  undefine hold_at_sync;
  since_sync := SPACING;
  repeat := false;
  groups_ready := 0;

  pin_1 := false;
  pin_2 := false;
  pin_3 := false;
  steady_1 := false;
  steady_2 := false;
  steady_3 := false;
  undefine window_definite;
  undefine window_possible;
  group_attempted := false;
  hold_age := 0;
  release_pending := false;
  low_edges := 0;
  just_committed := false;
end;

-- ============================================================================
-- One rising edge of line_clk
-- ============================================================================

-- pin is the hold pin at this edge. late takes the pin's previous value into
-- the first stage, as a metastable capture of a changing pin may resolve.
-- arrive is a whole group reaching the synchronized fill.
ruleset pin: boolean; late: boolean; arrive: boolean do
  rule "line_clk edge"
    (!late | pin != pin_1) & (!arrive | groups_ready < READY_GROUPS)
  ==>
  var
    steady        : boolean;
    next_state    : BuilderState;
    launch        : boolean;
    commit        : boolean;
    no_commit     : boolean;
    decision      : boolean;
  begin
    steady := pin & !late;
    launch := false;
    commit := false;
    no_commit := false;
    next_state := state;

    -- Idle decision from the values before the edge
    decision := !hold_stage2 & since_sync + 2 >= SPACING & groups_ready >= 1;
    if COMMIT_CYCLE_STALL & state = TAIL then
      decision := false;
    end;

    -- Builder
    switch state
      case IDLE:
        if start_ok then
          launch := true;
        end;

      case FRAME:
        if hold_stage2 | hold_at_sync then
          no_commit := true;
          next_state := IDLE;
        elsif word_index = FRAME_WORDS - 1 then
          next_state := TAIL;
        end;

      case TAIL:
        if hold_stage2 then
          no_commit := true;
          next_state := IDLE;
        elsif tail_count = COMMIT_DELAY - 1 then
          commit := true;
          next_state := IDLE;
        end;
    end;

    -- Checks at launch
    if launch then
      assert groups_ready >= 1 "frame starts without a whole group in the buffer";
      assert since_sync + 1 >= SPACING "SYNC words closer than the spacing";
      assert repeat = group_attempted "repeat flag differs from the frame history";
    end;

    -- Frame windows run from three edges before the SYNC word to one edge
    -- after the last word (commit prevented) or two (commit may be prevented).
    -- A pin that only just rose at an edge counts as high for the second alone.
    if launch then
      window_definite := steady | steady_1 | steady_2 | steady_3;
      window_possible := pin | pin_1 | pin_2 | pin_3;
    elsif state = FRAME then
      window_definite := window_definite | steady;
      window_possible := window_possible | pin;
    elsif state = TAIL & tail_count = 1 then
      window_possible := window_possible | pin;
    end;

    if commit then
      assert !window_definite "frame committed although the hold pin was high";
    end;
    if no_commit then
      assert window_possible "frame sent again with the hold pin low throughout";
    end;

    -- Register updates
    if launch then
      state := FRAME;
      word_index := 0;
      hold_at_sync := hold_stage2;
      since_sync := 0;
      group_attempted := true;
    else
      if since_sync < SPACING then
        since_sync := since_sync + 1;
      end;
      state := next_state;
      switch next_state
        case IDLE:
          undefine word_index;
          undefine tail_count;
          undefine hold_at_sync;
          undefine window_definite;
          undefine window_possible;
        case FRAME:
          word_index := word_index + 1;
        case TAIL:
          undefine word_index;
          undefine hold_at_sync;
          if isundefined(tail_count) then
            tail_count := 1;
          else
            tail_count := tail_count + 1;
          end;
      end;
    end;

    if commit then
      repeat := false;
      group_attempted := false;
      groups_ready := groups_ready - 1;
      release_pending := false;
    end;
    if no_commit then
      repeat := true;
    end;
    just_committed := commit;

    if arrive then
      groups_ready := groups_ready + 1;
    end;

    start_ok := decision;
    hold_stage2 := hold_stage1;
    if late then
      hold_stage1 := pin_1;
    else
      hold_stage1 := pin;
    end;

    -- Abandon latency
    if pin then
      if hold_age < ABANDON_LIMIT + 1 then
        hold_age := hold_age + 1;
      end;
    else
      hold_age := 0;
    end;
    if hold_age > ABANDON_LIMIT then
      assert state != FRAME "frame words sent while the hold stays high";
    end;

    -- Release latency, from the first edge with the hold pin low
    if pin then
      release_pending := false;
      low_edges := 0;
    elsif pin_1 & groups_ready >= 1 & !launch then
      release_pending := true;
      low_edges := 0;
    elsif release_pending then
      if launch then
        release_pending := false;
      elsif low_edges < RELEASE_LIMIT then
        low_edges := low_edges + 1;
      end;
    end;
    if release_pending & low_edges >= RELEASE_LIMIT & since_sync >= SPACING then
      error "SYNC not launched in time after the hold was released";
    end;
    if !release_pending then
      low_edges := 0;
    end;

    steady_3 := steady_2;
    steady_2 := steady_1;
    steady_1 := steady;
    pin_3 := pin_2;
    pin_2 := pin_1;
    pin_1 := pin;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

liveness "frames keep being committed"
  just_committed;
