-- Word switch multicast pipeline

const
  LINK_DEPTH: 2;
  INPUTS: 3;
  OUTPUTS: 3;
  C_OUTPUT: 2;

  -- Design variants; the specified design has TAKEN_BITS and
  -- CLEAR_TAKEN_ON_WRITE true and the others false.
  TAKEN_BITS: true;
  CLEAR_TAKEN_ON_WRITE: true;
  STALL_ALL: false;
  POP_UNSELECTED: false;
  POP_NEEDS_TAKE: false;

type
  Input: 0 .. INPUTS - 1;
  Output: 0 .. OUTPUTS - 1;
  Link: 0 .. C_OUTPUT - 1;
  Route: 0 .. INPUTS;
  Count: 0 .. LINK_DEPTH;
  Slot: 0 .. LINK_DEPTH - 1;
  Word: 0 .. 1;

var
  -- switch state
  route: array [Output] of Route;
  taken: array [Output] of boolean;
  held: array [Input] of Count;
  buffer: array [Input] of array [Slot] of Word;
  credits: array [Link] of Count;
  c_held: Count;

  -- scoreboard
  next_word: array [Input] of Word;
  expected: array [Output] of Word;

function selects(o: Output; i: Input): boolean;
begin
  return route[o] = i + 1;
end;

function has_room(o: Output): boolean;
begin
  if o < C_OUTPUT then
    return credits[o] > 0;
  end;
  return c_held < LINK_DEPTH;
end;

startstate "reset released"
begin
  for o: Output do
    route[o] := 0;
    taken[o] := false;
    undefine expected[o];
  end;
  for i: Input do
    held[i] := 0;
    undefine buffer[i];
    next_word[i] := 0;
  end;
  for l: Link do
    credits[l] := LINK_DEPTH;
  end;
  c_held := 0;
end;

-- A write reaches the route register at the end of its cycle, so the new
-- route is used from the next cycle on. An output moved onto an input that
-- holds entries may or may not get the head of that moment, so its order
-- check restarts with the first word it takes.
ruleset o: Output; r: Route do
  rule "route write"
    route[o] != r
  ==>
  begin
    if r = 0 then
      undefine expected[o];
    elsif held[r - 1] = 0 then
      expected[o] := next_word[r - 1];
    else
      undefine expected[o];
    end;
    if CLEAR_TAKEN_ON_WRITE then
      taken[o] := false;
    end;
    route[o] := r;
  end;
end;

ruleset arrive0: boolean; arrive1: boolean; arrive2: boolean;
        return0: boolean; return1: boolean; read: boolean do
  rule "clock cycle"
      (!arrive0 | held[0] < LINK_DEPTH)
    & (!arrive1 | held[1] < LINK_DEPTH)
    & (!arrive2 | held[2] < LINK_DEPTH)
    & (!return0 | credits[0] < LINK_DEPTH)
    & (!return1 | credits[1] < LINK_DEPTH)
    & (!read | c_held > 0)
  ==>
  var
    arrive: array [Input] of boolean;
    credit_in: array [Link] of boolean;
    room: array [Output] of boolean;
    take: array [Output] of boolean;
    pop: array [Input] of boolean;
    head: array [Input] of Word;
    selected: boolean;
    finished: boolean;
    waiting: boolean;
    flip: boolean;
  begin
    arrive[0] := arrive0;
    arrive[1] := arrive1;
    arrive[2] := arrive2;
    credit_in[0] := return0;
    credit_in[1] := return1;

    -- Latch the heads of this cycle
    for i: Input do
      if held[i] > 0 then
        head[i] := buffer[i][0];
      end;
    end;

    -- Decide which outputs take their head
    for o: Output do
      room[o] := has_room(o);
      take[o] := false;
      if route[o] != 0 then
        take[o] := held[route[o] - 1] > 0 & (!taken[o] | !TAKEN_BITS) & room[o];
      end;
    end;

    -- Hold every output while a multicast waits
    if STALL_ALL then
      waiting := exists o: Output do
                   route[o] != 0 & !room[o] & !taken[o] & held[route[o] - 1] > 0
                 & exists p: Output do p != o & route[p] = route[o] & taken[p] end
                 end;
      if waiting then
        for o: Output do
          take[o] := false;
        end;
      end;
    end;

    -- Check that no output with room leaves its waiting head
    for o: Output do
      if route[o] != 0 & !isundefined(expected[o]) then
        if held[route[o] - 1] > 0 & room[o] then
          if head[route[o] - 1] = expected[o] then
            assert "output with room takes its waiting head" take[o];
          end;
        end;
      end;
    end;

    cover "multicast head waits for a busy output"
      exists o: Output do exists p: Output do
        o != p & route[o] != 0 & route[o] = route[p] & !room[o] & !taken[o]
      & held[route[o] - 1] > 0 & (taken[p] | take[p])
      end end;
    cover "other input forwards while a multicast waits"
      exists o: Output do exists p: Output do exists q: Output do
        o != p & route[o] != 0 & route[o] = route[p] & !room[o] & !taken[o]
      & held[route[o] - 1] > 0 & taken[p]
      & route[q] != 0 & route[q] != route[o] & take[q]
      end end end;
    cover "one head taken by three outputs in one cycle"
      take[0] & take[1] & take[2] & route[0] = route[1] & route[1] = route[2];

    -- Deliver and check order on every output
    for o: Output do
      if take[o] then
        if !isundefined(expected[o]) then
          assert "entry delivered once and in order" head[route[o] - 1] = expected[o];
        end;
        expected[o] := 1 - head[route[o] - 1];
      end;
    end;

    -- Retire heads that every selecting output has taken
    for i: Input do
      selected := exists o: Output do selects(o, i) end;
      finished := forall o: Output do !selects(o, i) | taken[o] | take[o] end;
      pop[i] := held[i] > 0 & finished & (selected | POP_UNSELECTED);
      if POP_NEEDS_TAKE then
        pop[i] := pop[i] & exists o: Output do selects(o, i) & take[o] end;
      end;
      if pop[i] then
        assert "an input that no output selects keeps its entries" selected;
        for o: Output do
          if selects(o, i) & !isundefined(expected[o]) then
            assert "head leaves after every selecting output took it" expected[o] != head[i];
          end;
        end;
      end;
    end;

    -- Update the taken bits
    for o: Output do
      if route[o] != 0 then
        taken[o] := TAKEN_BITS & (taken[o] | take[o]) & !pop[route[o] - 1];
      end;
    end;

    -- Pop and fill the input buffers
    for i: Input do
      if pop[i] then
        for s: Slot do
          if s < held[i] - 1 then
            buffer[i][s] := buffer[i][s + 1];
          end;
        end;
        held[i] := held[i] - 1;
        undefine buffer[i][held[i]];
      end;
      if arrive[i] then
        buffer[i][held[i]] := next_word[i];
        held[i] := held[i] + 1;
        next_word[i] := 1 - next_word[i];
      end;
    end;

    -- Count credits and C output entries
    for l: Link do
      if take[l] then
        credits[l] := credits[l] - 1;
      end;
      if credit_in[l] then
        credits[l] := credits[l] + 1;
      end;
    end;
    if read then
      c_held := c_held - 1;
    end;
    if take[C_OUTPUT] then
      c_held := c_held + 1;
    end;

    -- Renumber each input's words from 0
    -- Flipping the word parity of one input, with the expected word of every
    -- output on it, gives an equivalent state; it cuts the state count by 8.
    for i: Input do
      if held[i] > 0 then
        flip := buffer[i][0] = 1;
      else
        flip := next_word[i] = 1;
      end;
      if flip then
        for s: Slot do
          if s < held[i] then
            buffer[i][s] := 1 - buffer[i][s];
          end;
        end;
        next_word[i] := 1 - next_word[i];
        for o: Output do
          if selects(o, i) & !isundefined(expected[o]) then
            expected[o] := 1 - expected[o];
          end;
        end;
      end;
    end;

    -- Check that a fully taken head has gone
    for i: Input do
      if held[i] > 0 then
        assert "head taken by every selecting output has left"
          !(exists o: Output do selects(o, i) end)
        | exists o: Output do
            selects(o, i) & (isundefined(expected[o]) | expected[o] = buffer[i][0])
          end;
      end;
    end;
  end;
end;
