-- Line fetch of RAVINE-MLR, cycle by cycle: site prefetch ring, request queues and bank arbiters

const
  SITES : 2;
  INPUTS : 4;
  BANKS : 2;
  SLOTS : 4;
  LINES : 8;
  VECTORS : 16;
  QUEUE_DEPTH : 2;
  IN_FLIGHT : 7;

  -- Requests that a site can make after a line's request before that line
  -- reaches its input register. A LOOP_LONG spans at least 7 lines, so with 5
  -- the request logic learns the end line from the first line before it asks
  -- for the end line itself. A small ring limits the requests by itself, so
  -- the configuration with the site's 12 slots is the one that tests this.
  REQUESTS_AHEAD : 5;

  LONG_PASSES : 3;
  MATCH_PASSES : 2;
  WAIT_LIMIT : 3;
  STALL_LIMIT : 10;
  FILL_BANK : 0;

  -- Program 0 has a match loop inside a LOOP_LONG loop, program 1 streams
  PROGRAM : 0;
  MATCH_FIRST : 2;
  MATCH_LAST : 4;

  -- Request logic. With SPAN_REQUESTS the LOOP_LONG line gives the end line,
  -- and the request logic asks for the first line straight after it, as the
  -- site does. This needs a ring that holds the body (SLOTS = 4), because
  -- otherwise the model's 4-line body is shorter than the requests ahead.
  -- Without it the request logic redirects at every end line with passes left.
  SPAN_REQUESTS : false;

  -- Protocol variants, switched by the broken target
  FLIP_GENERATION : true;
  DROP_UNALLOCATED : true;
  FOLLOWING_FREE_REDIRECT : true;

type
  SiteId : 0..SITES-1;
  InputId : 0..INPUTS-1;
  BankId : 0..BANKS-1;
  SlotId : 0..SLOTS-1;
  SlotCount : 0..SLOTS;
  LineAddress : 0..LINES-1;
  VectorAddress : 0..VECTORS-1;
  Half : 0..1;
  Generation : 0..1;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  PendingIndex : 0..IN_FLIGHT-1;
  PendingCount : 0..IN_FLIGHT;
  LongCount : 0..LONG_PASSES-1;
  JumpCount : 0..LONG_PASSES;
  MatchCount : 1..MATCH_PASSES;
  WaitCount : 0..WAIT_LIMIT;
  StallCount : 0..STALL_LIMIT;

  Op : enum {OP_NEXT, OP_LOOP_LONG, OP_LOOP_END, OP_MATCH, OP_MATCH_END, OP_HALT};
  RunState : enum {STOPPED, RUNNING, DRAINING};

  Entry : record
    valid : boolean;
    line : LineAddress;
    gen : Generation;
    slot : SlotId;
  end;

  -- Every request from its load into the request register to its response,
  -- with whether it is still the live request of its slot
  Pending : record
    line : LineAddress;
    gen : Generation;
    slot : SlotId;
    current : boolean;
  end;

  Slot : record
    valid : boolean;
    gen : Generation;
    line : LineAddress;
    data : LineAddress;
  end;

  Site : record
    state : RunState;

    -- prefetch ring
    slot : array [SlotId] of Slot;
    tail : SlotId;
    used : SlotCount;

    -- issue pointer and sequencer loop state
    pointer : SlotId;
    half : Half;
    expected : VectorAddress;
    stall : StallCount;
    returning : boolean;
    long_open : boolean;
    long_left : LongCount;
    long_half : Half;
    match_open : boolean;
    match_slot : SlotId;
    match_half : Half;
    match_pass : MatchCount;
    match_end_slot : SlotId;
    match_end_half : Half;

    -- request logic and its predecoded copy of the counted loop
    fetch_line : LineAddress;
    scan_long_open : boolean;
    scan_left : LongCount;
    scan_first : LineAddress;
    scan_skip : boolean;
    scan_counted : boolean;
    scan_jumps : JumpCount;
    request : Entry;

    -- top: request queue, head wait and F2 to F5
    queue : array [QueueIndex] of Entry;
    queue_count : QueueCount;
    wait : WaitCount;
    grant : Entry;
    read : Entry;
    output : Entry;
    input : Entry;

    pending : array [PendingIndex] of Pending;
    pending_count : PendingCount;
  end;

  SiteArray : array [SiteId] of Site;

var
  site : SiteArray;
  round_robin : array [BankId] of InputId;
  fill_write : boolean;

-- Programs, by vector address (line * 2 + half)
--   program 0                          program 1
--   line 0: NEXT, LOOP_LONG            line 0: LOOP_LONG, NEXT
--   line 1: MATCH, NEXT                line 1: NEXT, NEXT
--   line 2: MATCH_END, NEXT            line 2: NEXT, NEXT
--   line 3: LOOP_END, NEXT             line 3: NEXT, LOOP_END
--   line 4: HALT, NEXT                 line 4: HALT, NEXT
-- LOOP_LONG runs LONG_PASSES passes and MATCH at most MATCH_PASSES. Lines 5 to
-- 7 hold NEXT and are fetched only on the wrong path.
function opcode(vector : VectorAddress) : Op;
begin
  if PROGRAM = 0 then
    switch vector
    case 1: return OP_LOOP_LONG;
    case 2: return OP_MATCH;
    case 4: return OP_MATCH_END;
    case 6: return OP_LOOP_END;
    case 8: return OP_HALT;
    else return OP_NEXT;
    end;
  else
    switch vector
    case 0: return OP_LOOP_LONG;
    case 7: return OP_LOOP_END;
    case 8: return OP_HALT;
    else return OP_NEXT;
    end;
  end;
end;

function long_first() : VectorAddress;
begin
  if PROGRAM = 0 then
    return 1;
  else
    return 0;
  end;
end;

-- Both programs end the LOOP_LONG body in line 3
function long_resume() : LineAddress;
begin
  return 4;
end;

function line_has(line : LineAddress; op : Op) : boolean;
begin
  return opcode(line * 2) = op | opcode(line * 2 + 1) = op;
end;

function bank_of(line : LineAddress) : BankId;
begin
  return line % BANKS;
end;

function distance(first : SlotId; last : SlotId) : SlotId;
begin
  return (last + SLOTS - first) % SLOTS;
end;

function head_of(var s : Site) : SlotId;
begin
  if s.match_open then
    return s.match_slot;
  else
    return s.pointer;
  end;
end;

function allocated(var s : Site; k : SlotId) : boolean;
begin
  return distance(head_of(s), k) < s.used;
end;

function head_on(var s : Site; b : BankId) : boolean;
begin
  return s.queue_count > 0 & bank_of(s.queue[0].line) = b;
end;

function real_head_on(var all : SiteArray; b : BankId) : boolean;
begin
  return exists i : SiteId do head_on(all[i], b) endexists;
end;

function in_flight_ordered(var s : Site) : boolean;
var
  live : array [SlotId] of boolean;
  stale : array [SlotId] of boolean;
  k : SlotId;
begin
  for f : SlotId do
    live[f] := false;
    stale[f] := false;
  end;
  for p : PendingIndex do
    if p < s.pending_count then
      k := s.pending[p].slot;
      if s.pending[p].current then
        if live[k] then
          return false;
        end;
        live[k] := true;
      else
        if live[k] | stale[k] then
          return false;
        end;
        stale[k] := true;
      end;
    end;
  end;
  for f : SlotId do
    if live[f] != (allocated(s, f) & !s.slot[f].valid) then
      return false;
    end;
  end;
  return true;
end;

procedure clear_entry(var e : Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_site(var s : Site);
begin
  undefine s;
  s.state := STOPPED;
  for k : SlotId do
    s.slot[k].valid := false;
    s.slot[k].gen := 0;
  end;
  clear_entry(s.request);
  for q : QueueIndex do
    clear_entry(s.queue[q]);
  end;
  s.queue_count := 0;
  s.wait := 0;
  clear_entry(s.grant);
  clear_entry(s.read);
  clear_entry(s.output);
  clear_entry(s.input);
  s.pending_count := 0;
end;

-- Arbiter inputs 2 and 3 stand for the two sites that the model leaves out.
-- Per bank choice. Bit 0 lets one of the other two sites take the bank, which
-- it can only when it comes ahead of the first waiting head in round-robin
-- order. Bit 1 sets the round-robin position that heads find on an idle bank.
-- Position 2 covers every order but one, because the other sites may always
-- decline, and position 1 adds site 1 ahead of site 0. Choices that cannot
-- change the outcome are disabled, to keep the fan-out down.
function choice_useful(b : BankId; choice : 0..3) : boolean;
var
  start : InputId;
begin
  if real_head_on(site, b) then
    if isundefined(round_robin[b]) then
      if choice / 2 = 0 & !(head_on(site[0], b) & head_on(site[1], b)) then
        return false;
      end;
      start := 1 + choice / 2;
    else
      if choice / 2 = 1 then
        return false;
      end;
      start := round_robin[b];
    end;
    if choice % 2 = 1 then
      return start >= SITES | (start = 1 & !head_on(site[1], b));
    end;
    return true;
  else
    return choice = 0;
  end;
end;

function exit_chosen(exits : 0..3; i : SiteId) : boolean;
begin
  if i = 0 then
    return exits % 2 = 1;
  else
    return exits / 2 = 1;
  end;
end;

function exit_useful(exits : 0..3) : boolean;
begin
  for i : SiteId do
    if exit_chosen(exits, i) then
      if !(site[i].state = RUNNING & site[i].match_open) then
        return false;
      end;
      if site[i].match_pass < 2 | !site[i].slot[site[i].pointer].valid then
        return false;
      end;
      if site[i].match_pass = MATCH_PASSES
         & opcode(site[i].slot[site[i].pointer].data * 2 + site[i].half) = OP_MATCH_END then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Start
ruleset i : SiteId do
  rule "start"
    site[i].state = STOPPED
  ==>
  begin
    site[i].state := RUNNING;
    site[i].tail := 0;
    site[i].used := 0;
    site[i].pointer := 0;
    site[i].half := 0;
    site[i].expected := 0;
    site[i].stall := 0;
    site[i].returning := false;
    site[i].long_open := false;
    site[i].match_open := false;
    site[i].fetch_line := 0;
    site[i].scan_long_open := false;
    site[i].scan_skip := false;
  end;
end;

-- One core clock edge
ruleset exits : 0..3; choice0 : 0..3; choice1 : 0..3 do
  rule "clock"
    exit_useful(exits) & choice_useful(0, choice0) & choice_useful(1, choice1)
  ==>
  var
    now : SiteArray;
    served : array [SiteId] of boolean;
    any_present : boolean;
    winner : InputId;
    start : InputId;
    input : InputId;
    choice : 0..3;
    accepted : boolean;
    written : boolean;
    redirect : boolean;
    redirect_slot : SlotId;
    redirect_line : LineAddress;
    passes_left : boolean;
    jumped : boolean;
    following_free : boolean;
    jump : boolean;
    hold : boolean;
    request_line : LineAddress;
    k : SlotId;
    head_before : SlotId;
    head_after : SlotId;
    moved : SlotCount;
    used_now : SlotCount;
    tail_now : SlotId;
    fetch_now : LineAddress;
    vector : VectorAddress;
    op : Op;
    leave : boolean;
    sequential : boolean;
    register_free : boolean;
    current : boolean;
    flushed : boolean;
  begin
    now := site;

    -- Arbitration, one read a bank
    for i : SiteId do
      served[i] := false;
    end;
    for b : BankId do
      if b = 0 then
        choice := choice0;
      else
        choice := choice1;
      end;
      if isundefined(round_robin[b]) then
        start := 1 + choice / 2;
      else
        start := round_robin[b];
      end;
      any_present := false;
      for step : InputId do
        input := (start + step) % INPUTS;
        if !any_present then
          if input < SITES then
            if head_on(now[input], b) then
              any_present := true;
              winner := input;
            end;
          elsif choice % 2 = 1 then
            any_present := true;
            winner := input;
          end;
        end;
      end;
      if any_present then
        round_robin[b] := (winner + 1) % INPUTS;
        if winner < SITES then
          for i : SiteId do
            if head_on(now[i], b) then
              if now[i].queue[0].line = now[winner].queue[0].line then
                served[i] := true;
              end;
            end;
          end;
        end;
      end;
      for i : SiteId do
        if head_on(now[i], b) then
          if served[i] then
            site[i].wait := 0;
          else
            assert now[i].wait < WAIT_LIMIT "request head waited more than three cycles";
            site[i].wait := now[i].wait + 1;
          end;
        end;
      end;
    end;

    -- Fill port, always holding a line for FILL_BANK, writes in the F2 cycle of a cycle with no head there
    fill_write := !real_head_on(now, FILL_BANK);

    for i : SiteId do
      alias cur : now[i]; nxt : site[i] do

      -- Top pipeline and queue
      nxt.input := cur.output;
      nxt.output := cur.read;
      nxt.read := cur.grant;
      if served[i] then
        nxt.grant := cur.queue[0];
        for q : QueueIndex do
          if q + 1 < QUEUE_DEPTH then
            nxt.queue[q] := cur.queue[q + 1];
          else
            clear_entry(nxt.queue[q]);
          end;
        end;
        nxt.queue_count := cur.queue_count - 1;
      else
        clear_entry(nxt.grant);
      end;
      if nxt.queue_count = 0 then
        nxt.wait := 0;
      end;
      accepted := cur.request.valid & cur.queue_count < QUEUE_DEPTH;
      if accepted then
        nxt.queue[nxt.queue_count] := cur.request;
        nxt.queue_count := nxt.queue_count + 1;
      end;

      -- Response into the slot
      written := false;
      redirect := false;
      if cur.input.valid then
        assert cur.pending_count > 0 "response with no request in flight";
        assert cur.pending[0].slot = cur.input.slot & cur.pending[0].gen = cur.input.gen
          "response out of request order";
        assert cur.pending[0].line = cur.input.line "response carries another line";
        current := cur.pending[0].current;
        for p : PendingIndex do
          if p + 1 < cur.pending_count then
            nxt.pending[p] := cur.pending[p + 1];
          elsif p + 1 = cur.pending_count then
            undefine nxt.pending[p];
          end;
        end;
        nxt.pending_count := cur.pending_count - 1;

        if cur.state = RUNNING then
          -- A slot freed by a redirect keeps its generation until it is allocated
          -- again, so a write also needs the slot to lie between head and tail
          -- and to be empty. Otherwise its stale response would match.
          k := cur.input.slot;
          if DROP_UNALLOCATED then
            written := cur.input.gen = cur.slot[k].gen & allocated(cur, k) & !cur.slot[k].valid;
          else
            written := cur.input.gen = cur.slot[k].gen;
          end;
          assert written = current "stale response accepted or live response dropped";
          if written then
            assert cur.input.line = cur.slot[k].line "slot written with a line it did not request";
            nxt.slot[k].valid := true;
            nxt.slot[k].data := cur.input.line;

            -- Predecode of the counted loop
            nxt.scan_skip := false;
            if line_has(cur.input.line, OP_LOOP_LONG) & !cur.scan_skip then
              nxt.scan_long_open := true;
              nxt.scan_first := cur.input.line;
              if SPAN_REQUESTS then
                nxt.scan_counted := false;
                nxt.scan_jumps := 0;
              else
                nxt.scan_left := LONG_PASSES - 1;
              end;
            end;
            if line_has(cur.input.line, OP_LOOP_END) & cur.scan_long_open & !SPAN_REQUESTS then
              if cur.scan_left > 0 then
                redirect := true;
                redirect_slot := k;
                redirect_line := cur.scan_first;
                nxt.scan_left := cur.scan_left - 1;
                nxt.scan_skip := true;
              else
                nxt.scan_long_open := false;
                undefine nxt.scan_left;
                undefine nxt.scan_first;
              end;
            end;

            -- The slot after the end line must hold the next pass exactly when
            -- passes are left. Jumps counts the first lines asked for beyond the
            -- line written. While the tail follows the end line, a jump can go
            -- out in this very cycle, so the redirect then picks the line.
            if line_has(cur.input.line, OP_LOOP_END) & cur.scan_long_open & SPAN_REQUESTS then
              if cur.scan_counted then
                passes_left := cur.scan_left > 0;
              else
                passes_left := LONG_PASSES > 1;
              end;
              jumped := cur.scan_jumps > 0;
              following_free := cur.tail = (k + 1) % SLOTS;
              redirect := (FOLLOWING_FREE_REDIRECT & following_free) | passes_left != jumped;
              redirect_slot := k;
              if passes_left then
                redirect_line := cur.scan_first;
                if cur.scan_counted then
                  nxt.scan_left := cur.scan_left - 1;
                else
                  nxt.scan_left := LONG_PASSES - 2;
                end;
                nxt.scan_counted := true;
                nxt.scan_skip := true;
                if redirect then
                  nxt.scan_jumps := 0;
                else
                  nxt.scan_jumps := cur.scan_jumps - 1;
                end;
              else
                redirect_line := (cur.input.line + 1) % LINES;
                nxt.scan_long_open := false;
                undefine nxt.scan_left;
                undefine nxt.scan_first;
                undefine nxt.scan_counted;
                undefine nxt.scan_jumps;
              end;
            end;
          end;
        end;
      end;

      if cur.state = RUNNING then
        head_before := head_of(cur);

        -- Redirect frees the slots after the end line and steers this cycle's allocation
        used_now := cur.used;
        tail_now := cur.tail;
        fetch_now := cur.fetch_line;
        if redirect then
          used_now := distance(head_before, redirect_slot) + 1;
          tail_now := (redirect_slot + 1) % SLOTS;
          fetch_now := redirect_line;
          for f : SlotId do
            flushed := distance(head_before, f) > distance(head_before, redirect_slot)
                       & distance(head_before, f) < cur.used;
            if flushed then
              assert !cur.slot[f].valid "slot after the end line already written";
              undefine nxt.slot[f].line;
              for p : PendingIndex do
                if p < nxt.pending_count then
                  if nxt.pending[p].slot = f then
                    nxt.pending[p].current := false;
                  end;
                end;
              end;
            end;
          end;
        end;

        -- Issue
        if cur.slot[cur.pointer].valid then
          nxt.stall := 0;
          vector := cur.slot[cur.pointer].data * 2 + cur.half;
          assert vector = cur.expected "issued vector is not the program's next vector";
          op := opcode(vector);
          sequential := true;
          leave := false;
          nxt.returning := false;
          nxt.expected := (cur.expected + 1) % VECTORS;

          switch op
          case OP_LOOP_LONG:
            if !cur.returning then
              nxt.long_open := true;
              nxt.long_left := LONG_PASSES - 1;
              nxt.long_half := cur.half;
            end;
          case OP_MATCH:
            if !cur.returning then
              nxt.match_open := true;
              nxt.match_slot := cur.pointer;
              nxt.match_half := cur.half;
              nxt.match_pass := 1;
            end;
          case OP_MATCH_END:
            assert cur.match_open "MATCH_END outside a match loop";
            nxt.match_end_slot := cur.pointer;
            nxt.match_end_half := cur.half;
            if exit_chosen(exits, i) | cur.match_pass = MATCH_PASSES then
              leave := true;
            else
              nxt.match_pass := cur.match_pass + 1;
              nxt.pointer := cur.match_slot;
              nxt.half := cur.match_half;
              nxt.returning := true;
              nxt.expected := MATCH_FIRST;
              sequential := false;
            end;
          case OP_LOOP_END:
            assert cur.long_open "LOOP_END outside a counted loop";
            if cur.long_left > 0 then
              nxt.long_left := cur.long_left - 1;
              nxt.pointer := (cur.pointer + 1) % SLOTS;
              nxt.half := cur.long_half;
              nxt.returning := true;
              nxt.expected := long_first();
              sequential := false;
            else
              nxt.long_open := false;
              undefine nxt.long_left;
              undefine nxt.long_half;
            end;
          case OP_HALT:
            nxt.state := DRAINING;
            sequential := false;
          end;

          -- Match decision moves the pointer past MATCH_END
          if op != OP_MATCH_END & exit_chosen(exits, i) then
            leave := true;
            sequential := false;
            nxt.pointer := (nxt.match_end_slot + nxt.match_end_half) % SLOTS;
            nxt.half := 1 - nxt.match_end_half;
            nxt.expected := MATCH_LAST + 1;
          end;
          if leave then
            nxt.match_open := false;
            undefine nxt.match_slot;
            undefine nxt.match_half;
            undefine nxt.match_pass;
            undefine nxt.match_end_slot;
            undefine nxt.match_end_half;
          end;
          if sequential then
            nxt.pointer := (cur.pointer + cur.half) % SLOTS;
            nxt.half := 1 - cur.half;
          end;
        else
          assert cur.stall < STALL_LIMIT "issue pointer stalled too long";
          nxt.stall := cur.stall + 1;
        end;

        if nxt.state = RUNNING then
          -- Slots behind the new head are free
          head_after := head_of(nxt);
          moved := distance(head_before, head_after);
          assert moved <= used_now "issue pointer passed the tail";
          for d : SlotId do
            if d < moved then
              k := (head_before + d) % SLOTS;
              assert cur.slot[k].valid "head passed a slot that was never written";
              nxt.slot[k].valid := false;
              undefine nxt.slot[k].line;
              undefine nxt.slot[k].data;
            end;
          end;

          -- Straight after the end line the request logic asks for the first
          -- line while passes are left beyond those asked for. Before the count
          -- is known it assumes one more pass and holds the request after it.
          jump := false;
          hold := false;
          if SPAN_REQUESTS & !redirect & cur.scan_long_open & fetch_now = long_resume() then
            if cur.scan_counted then
              jump := cur.scan_left > cur.scan_jumps;
            else
              jump := cur.scan_jumps = 0;
              hold := cur.scan_jumps != 0;
            end;
          end;
          if jump then
            request_line := cur.scan_first;
          else
            request_line := fetch_now;
          end;

          -- Allocation, with the head of this cycle. A loop closed in this
          -- cycle takes no jump count, as in the site.
          register_free := !cur.request.valid | accepted;
          if register_free & used_now < SLOTS & !hold then
            if jump & nxt.scan_long_open then
              nxt.scan_jumps := nxt.scan_jumps + 1;
            end;
            k := tail_now;
            assert !nxt.slot[k].valid "allocating a slot that holds a line";
            if FLIP_GENERATION then
              nxt.slot[k].gen := 1 - cur.slot[k].gen;
            end;
            nxt.slot[k].line := request_line;
            nxt.request.valid := true;
            nxt.request.line := request_line;
            nxt.request.gen := nxt.slot[k].gen;
            nxt.request.slot := k;
            nxt.pending[nxt.pending_count].line := request_line;
            nxt.pending[nxt.pending_count].gen := nxt.slot[k].gen;
            nxt.pending[nxt.pending_count].slot := k;
            nxt.pending[nxt.pending_count].current := true;
            nxt.pending_count := nxt.pending_count + 1;
            nxt.tail := (k + 1) % SLOTS;
            nxt.used := used_now - moved + 1;
            nxt.fetch_line := (request_line + 1) % LINES;
          else
            if accepted then
              clear_entry(nxt.request);
            end;
            nxt.tail := tail_now;
            nxt.used := used_now - moved;
            nxt.fetch_line := fetch_now;
          end;
        else
          -- Halted: drop the ring and let the fetches in flight drain
          if accepted then
            clear_entry(nxt.request);
          end;
          for f : SlotId do
            nxt.slot[f].valid := false;
            undefine nxt.slot[f].line;
            undefine nxt.slot[f].data;
          end;
          for p : PendingIndex do
            if p < nxt.pending_count then
              nxt.pending[p].current := false;
            end;
          end;
          undefine nxt.tail;
          undefine nxt.used;
          undefine nxt.pointer;
          undefine nxt.half;
          undefine nxt.expected;
          undefine nxt.stall;
          undefine nxt.returning;
          undefine nxt.long_open;
          undefine nxt.long_left;
          undefine nxt.long_half;
          undefine nxt.match_open;
          undefine nxt.match_slot;
          undefine nxt.match_half;
          undefine nxt.match_pass;
          undefine nxt.match_end_slot;
          undefine nxt.match_end_half;
          undefine nxt.fetch_line;
          undefine nxt.scan_long_open;
          undefine nxt.scan_left;
          undefine nxt.scan_first;
          undefine nxt.scan_skip;
          undefine nxt.scan_counted;
          undefine nxt.scan_jumps;
        end;
      else
        if accepted then
          clear_entry(nxt.request);
        end;
      end;

      -- Drained
      if nxt.state = DRAINING & !nxt.request.valid & nxt.queue_count = 0 & !nxt.grant.valid
         & !nxt.read.valid & !nxt.output.valid & !nxt.input.valid then
        assert nxt.pending_count = 0 "request lost in flight";
        clear_site(nxt);
      end;

      endalias;
    end;

    -- Round-robin position is free while no real head waits
    for b : BankId do
      if !real_head_on(site, b) then
        undefine round_robin[b];
      end;
    end;
  end;
end;

startstate "reset"
begin
  for i : SiteId do
    clear_site(site[i]);
  end;
  undefine round_robin;
  fill_write := false;
end;

-- Ownership
invariant "a written slot holds the line it requested"
  forall i : SiteId do
    site[i].state = RUNNING ->
      forall k : SlotId do
        site[i].slot[k].valid -> (allocated(site[i], k) & site[i].slot[k].data = site[i].slot[k].line)
      endforall
  endforall;

-- Every awaiting slot has its own request in flight, behind at most one stale one
invariant "at most one stale response a slot, ahead of the live one"
  forall i : SiteId do
    site[i].state = RUNNING -> in_flight_ordered(site[i])
  endforall;

invariant "a line reaches the site with at most REQUESTS_AHEAD later requests in flight"
  forall i : SiteId do
    site[i].input.valid -> site[i].pending_count <= REQUESTS_AHEAD + 1
  endforall;

invariant "fill write never meets a read"
  fill_write ->
    forall i : SiteId do
      !(site[i].grant.valid & bank_of(site[i].grant.line) = FILL_BANK)
    endforall;

invariant "one line a bank a cycle"
  forall i : SiteId do
    forall j : SiteId do
      (site[i].grant.valid & site[j].grant.valid
       & bank_of(site[i].grant.line) = bank_of(site[j].grant.line))
      -> site[i].grant.line = site[j].grant.line
    endforall
  endforall;
