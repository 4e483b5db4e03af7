-- Link credit loop across the cluster clock gate

const
  LINK_DEPTH: 2;
  WORD_RANGE: 3;
  MAX_WAIT: 5;

  -- Design variants; the specified design has all three at 0 or false.
  -- CREDIT_REGISTER: 0 free-running, 1 gated, 2 gated and masked by the
  -- enable register delayed once. RESET_SKEW: cycles by which the receiving
  -- end leaves reset after the sending end.
  CREDIT_REGISTER: 0;
  POP_IGNORES_GATE: false;
  RESET_SKEW: 0;

type
  Count: 0 .. LINK_DEPTH;
  Slot: 0 .. LINK_DEPTH - 1;
  Word: 0 .. WORD_RANGE - 1;
  Program: enum { EXECUTING, DONE };
  Action: enum { READ, SKIP, SLEEP };
  Skew: 0 .. RESET_SKEW;

var
  -- sending end
  credits: Count;
  out_valid: boolean;
  out_data: Word;
  next_word: Word;

  -- receiving end
  held: Count;
  buffer: array [Slot] of Word;
  credit_reg: boolean;
  in_reset: Skew;

  -- gated consumer
  program: Program;

  -- sleep control
  pm_sleep_req: boolean;
  pm_idle: boolean;
  pm_wake_req: boolean;
  pm_clk_en: boolean;
  gate_en: boolean;
  gate_en_delayed: boolean;

  -- scoreboard
  expected: Word;
  outstanding: 0 .. LINK_DEPTH + 1;
  waited: 0 .. MAX_WAIT;

procedure reset_link();
begin
  credits := LINK_DEPTH;
  out_valid := false;
  undefine out_data;
  next_word := 0;

  held := 0;
  undefine buffer;
  credit_reg := false;
  in_reset := RESET_SKEW;

  program := DONE;

  pm_sleep_req := false;
  pm_idle := false;
  pm_wake_req := false;
  pm_clk_en := true;
  gate_en := true;
  gate_en_delayed := true;

  expected := 0;
  outstanding := 0;
  waited := 0;
end;

function credit_wire(): boolean;
begin
  if CREDIT_REGISTER = 2 then
    return credit_reg & gate_en_delayed;
  end;
  return credit_reg;
end;

startstate "reset released"
begin
  reset_link();
end;

-- Reset may hit in any cycle, and both ends take it together
rule "core reset"
begin
  reset_link();
end;

ruleset send: boolean; action: Action do
  rule "clock cycle"
    !send | credits > 0
  ==>
  var
    active: boolean;
    credit_in: boolean;
    decided: boolean;
    pop: boolean;
    capture: boolean;
    restart: boolean;
    refused: boolean;
    was_done: boolean;
    was_held: Count;
    was_outstanding: 0 .. LINK_DEPTH + 1;
    next_clk_en: boolean;
  begin
    -- Sample the cycle
    active := in_reset = 0;
    credit_in := credit_wire();
    was_done := program = DONE;
    was_held := held;
    was_outstanding := outstanding;

    -- Decide the pop in gated logic
    decided := active & program = EXECUTING & action = READ & held > 0;
    restart := active & program = DONE & held > 0;
    pop := decided & (gate_en | POP_IGNORES_GATE);
    capture := decided & gate_en;
    refused := active & gate_en & program = EXECUTING & action != READ;

    cover "pop decided behind a closed gate" decided & !gate_en;
    cover "word lands while the gate is closed" out_valid & !gate_en;
    cover "credit returned in a sending cycle" credit_in & send;

    -- Check the word taken by the consumer
    if capture then
      assert "word read in order" buffer[0] = expected;
      expected := (expected + 1) % WORD_RANGE;
      outstanding := outstanding - 1;
    end;

    -- Pop the receive buffer
    if pop then
      for i: Slot do
        if i < held - 1 then
          buffer[i] := buffer[i + 1];
        end;
      end;
      held := held - 1;
      undefine buffer[held];
    end;

    -- Capture the word on the wire
    if out_valid & active then
      assert "word arrives at a free entry" held < LINK_DEPTH;
      buffer[held] := out_data;
      held := held + 1;
    end;

    -- Load the credit-return register
    if !active then
      credit_reg := false;
    elsif CREDIT_REGISTER = 0 then
      credit_reg := pop;
    elsif gate_en then
      credit_reg := pop;
    end;
    gate_en_delayed := gate_en;

    -- Update the sending end
    if credit_in then
      assert "credit returns to a counter below LINK_DEPTH" credits < LINK_DEPTH;
      credits := credits + 1;
    end;
    if send then
      credits := credits - 1;
      out_valid := true;
      out_data := next_word;
      next_word := (next_word + 1) % WORD_RANGE;
      outstanding := outstanding + 1;
    else
      out_valid := false;
      undefine out_data;
    end;

    -- Clock the gated consumer
    if active & gate_en then
      if restart then
        program := EXECUTING;
      elsif program = EXECUTING & action = SLEEP then
        program := DONE;
      end;
    end;

    -- Step the sleep controller and the enable register
    if pm_clk_en then
      next_clk_en := !(pm_sleep_req & pm_idle);
    else
      next_clk_en := pm_wake_req;
    end;
    if active then
      gate_en := pm_clk_en;
    else
      gate_en := true;
    end;
    pm_clk_en := next_clk_en;

    -- Register the power signals
    if active then
      pm_sleep_req := was_done;
      pm_idle := was_held = 0;
      pm_wake_req := was_held > 0;
    end;

    -- Count cycles that a word waits for a willing consumer
    if capture | refused | was_outstanding = 0 then
      waited := 0;
    else
      assert "word consumed within MAX_WAIT willing cycles" waited < MAX_WAIT;
      waited := waited + 1;
    end;

    if in_reset > 0 then
      in_reset := in_reset - 1;
    end;
  end;
end;

invariant "credits conserved"
  credits + (out_valid ? 1 : 0) + held + (credit_wire() ? 1 : 0) = LINK_DEPTH;

invariant "no word lost or duplicated"
  outstanding = (out_valid ? 1 : 0) + held;

invariant "evaluation never frozen without a wake pending"
  !(program = EXECUTING & !gate_en & !pm_clk_en & !pm_wake_req & held = 0);
