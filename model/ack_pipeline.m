const
  PATHS: 2;
  VALUES: 8;                     -- state word modulo, above the largest distance

  -- Each bypass is needed. Clear one to get its counterexample.
  BYPASS_LATE: true;             -- A4, distance 1: A4's own result
  BYPASS_OUTPUT: true;           -- A3, distance 2: the A4 output register
  BYPASS_WRITE: true;            -- A3, distance 3: the word written at the last edge
  BYPASS_HELD: true;             -- A3, distance 4: the word written one edge earlier, held
  NEWEST_FIRST: true;            -- A3 priority among the three

type
  path_t: 0..PATHS-1;
  word_t: 0..VALUES-1;           -- the path state, counted up by every event
  tag_t: 0..VALUES-1;            -- event order
  input_t: 0..PATHS;             -- an event of path 0 or 1, or PATHS for none

  stage_t: record
    valid: boolean;
    path: path_t;
    tag: tag_t;
  end;

  write_t: record
    valid: boolean;
    path: path_t;
    word: word_t;
  end;

var
  mem: array [path_t] of word_t;
  a1: stage_t;
  a2: stage_t;
  a3: stage_t;
  a4: stage_t;
  a5: stage_t;
  a2_data: word_t;               -- read data, captured at the end of A1
  a3_data: word_t;
  a4_word: word_t;               -- state after the early bypass
  a5_word: word_t;               -- A4 output register, written at the end of A5
  written: write_t;              -- written at the last edge
  held: write_t;                 -- written one edge earlier
  next_tag: tag_t;
  out_tag: tag_t;

-- HELPERS

function hit(stage: stage_t; path: path_t): boolean;
begin
  return stage.valid & stage.path = path;
end;

function write_hit(w: write_t; path: path_t): boolean;
begin
  return w.valid & w.path = path;
end;

-- A3 early bypass, newest first
function early_word(): word_t;
begin
  if NEWEST_FIRST then
    if BYPASS_OUTPUT & hit(a5, a3.path) then
      return a5_word;
    elsif BYPASS_WRITE & write_hit(written, a3.path) then
      return written.word;
    elsif BYPASS_HELD & write_hit(held, a3.path) then
      return held.word;
    endif;
  else
    if BYPASS_HELD & write_hit(held, a3.path) then
      return held.word;
    elsif BYPASS_WRITE & write_hit(written, a3.path) then
      return written.word;
    elsif BYPASS_OUTPUT & hit(a5, a3.path) then
      return a5_word;
    endif;
  endif;
  return a3_data;
end;

-- A4 late bypass and the loop
function a4_result(): word_t;
begin
  if BYPASS_LATE & hit(a5, a4.path) then
    return (a5_word + 1) % VALUES;
  else
    return (a4_word + 1) % VALUES;
  endif;
end;

procedure idle(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.path;
  undefine stage.tag;
end;

procedure idle_write(var w: write_t);
begin
  w.valid := false;
  undefine w.path;
  undefine w.word;
end;

-- CLOCK EDGE

ruleset input: input_t do
  rule "clock"
    true
  ==>
  var
    next_mem: array [path_t] of word_t;
    next_a5_word: word_t;
    next_a4_word: word_t;
  begin
    -- A5 write-back and request
    next_mem := mem;
    if a5.valid then
      assert a5_word = (mem[a5.path] + 1) % VALUES "result differs from sequential processing";
      assert a5.tag = out_tag "request out of event order";
      out_tag := (out_tag + 1) % VALUES;
      next_mem[a5.path] := a5_word;
    endif;

    if a4.valid then
      next_a5_word := a4_result();
    endif;
    if a3.valid then
      next_a4_word := early_word();
    endif;

    held := written;
    if a5.valid then
      written.valid := true;
      written.path := a5.path;
      written.word := a5_word;
    else
      idle_write(written);
    endif;

    a5 := a4;
    if a4.valid then
      a5_word := next_a5_word;
    else
      undefine a5_word;
    endif;

    a4 := a3;
    if a3.valid then
      a4_word := next_a4_word;
    else
      undefine a4_word;
    endif;

    a3 := a2;
    if a2.valid then
      a3_data := a2_data;
    else
      undefine a3_data;
    endif;

    -- the read captured at this edge returns the word from before this edge's write
    a2 := a1;
    if a1.valid then
      a2_data := mem[a1.path];
    else
      undefine a2_data;
    endif;

    if input < PATHS then
      a1.valid := true;
      a1.path := input;
      a1.tag := next_tag;
      next_tag := (next_tag + 1) % VALUES;
    else
      idle(a1);
    endif;

    mem := next_mem;
  end;
end;

startstate
begin
  clear mem;
  idle(a1);
  idle(a2);
  idle(a3);
  idle(a4);
  idle(a5);
  undefine a2_data;
  undefine a3_data;
  undefine a4_word;
  undefine a5_word;
  idle_write(written);
  idle_write(held);
  next_tag := 0;
  out_tag := 0;
end;

-- COVERAGE

cover "same path at distance 1" hit(a1, 0) & hit(a2, 0);
cover "same path at distance 2" hit(a1, 0) & hit(a3, 0);
cover "same path at distance 3" hit(a1, 0) & hit(a4, 0);
cover "same path at distance 4" hit(a1, 0) & hit(a5, 0);
cover "same path at distance 5" hit(a1, 0) & write_hit(written, 0);
cover "distances 1 to 4 at once" hit(a1, 0) & hit(a2, 0) & hit(a3, 0) & hit(a4, 0) & hit(a5, 0);
