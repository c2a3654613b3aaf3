-- Backdoor message model: host, request and response FIFOs, burst engine, resets

const
  FIFO_DEPTH: 2;
  BURST_BEATS: 3;
  TAGS: 4;
  HOST_WINDOW: 2;
  PIPELINE_SLOTS: 2;

  -- Deliberately broken variants (0 is the design as specified):
  -- 1 the engine decodes every beat it takes when idle as a command,
  -- 2 host_req_ready rises when the reset ends, before the reset beat is taken,
  -- 3 no reset beat is sent,
  -- 4 read words still in the row pipeline at a host reset are not drained,
  -- 5 the engine issues reads without reserving response FIFO space,
  -- 6 a core reset does not clear the drain of a host reset before it.
  BREAK: 0;

type
  tag_t: 0..TAGS-1;
  count_t: 0..BURST_BEATS;
  opcode_t: enum { read_burst, write_burst, bad_command };
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  window_index_t: 0..HOST_WINDOW-1;
  window_count_t: 0..HOST_WINDOW;
  slot_index_t: 0..PIPELINE_SLOTS-1;
  slot_count_t: 0..PIPELINE_SLOTS;

  -- The tag stands for the command's memory field. On a data beat it is a
  -- checker-only field naming the command that the host sent it for.
  request_beat_t: record
    command: boolean;
    opcode: opcode_t;
    count: count_t;
    tag: tag_t;
  end;

  response_kind_t: enum { data_beat, status_beat };
  response_beat_t: record
    kind: response_kind_t;
    tag: tag_t;
  end;

  engine_t: enum { engine_reset, engine_idle, engine_write, engine_read, engine_status };

  access_t: record
    read: boolean;
    tag: tag_t;
  end;

  pending_t: record
    tag: tag_t;
    opcode: opcode_t;
    beats_due: count_t;
    started: boolean;
  end;

var
  -- host
  offer_valid: boolean;
  offer: request_beat_t;
  offer_crossed_reset: boolean;
  data_left: count_t;
  data_tag: tag_t;
  next_tag: tag_t;
  pending: array [window_index_t] of pending_t;
  pending_count: window_count_t;

  -- tile, host side
  host_side_reset: boolean;
  notice_pending: boolean;

  -- FIFOs
  request_fifo: array [fifo_index_t] of request_beat_t;
  request_count: fifo_count_t;
  response_fifo: array [fifo_index_t] of response_beat_t;
  response_count: fifo_count_t;

  -- tile, core side
  core_side_reset: boolean;
  engine: engine_t;
  discard: boolean;
  draining: boolean;
  command_tag: tag_t;
  command_opcode: opcode_t;
  words_left: count_t;
  pipeline: array [slot_index_t] of access_t;
  pipeline_count: slot_count_t;

  -- checker: once set, no further resets
  resets_off: boolean;

-- FIFO procedures

procedure push_request(beat: request_beat_t);
begin
  assert request_count < FIFO_DEPTH "request FIFO overflow";
  request_fifo[request_count] := beat;
  request_count := request_count + 1;
end;

function pop_request(): request_beat_t;
var head: request_beat_t;
begin
  head := request_fifo[0];
  for i: fifo_index_t do
    if i < request_count - 1 then
      request_fifo[i] := request_fifo[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request_fifo[request_count];
  return head;
end;

procedure push_response(kind: response_kind_t; tag: tag_t);
begin
  assert response_count < FIFO_DEPTH "response FIFO overflow";
  response_fifo[response_count].kind := kind;
  response_fifo[response_count].tag := tag;
  response_count := response_count + 1;
end;

function pop_response(): response_beat_t;
var head: response_beat_t;
begin
  head := response_fifo[0];
  for i: fifo_index_t do
    if i < response_count - 1 then
      response_fifo[i] := response_fifo[i + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine response_fifo[response_count];
  return head;
end;

procedure push_access(read: boolean; tag: tag_t);
begin
  assert pipeline_count < PIPELINE_SLOTS "row pipeline overflow";
  pipeline[pipeline_count].read := read;
  pipeline[pipeline_count].tag := tag;
  pipeline_count := pipeline_count + 1;
end;

function reads_in_flight(): slot_count_t;
var total: slot_count_t;
begin
  total := 0;
  for i: slot_index_t do
    if i < pipeline_count then
      if pipeline[i].read then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- Host side view

function request_ready(): boolean;
begin
  return !host_side_reset
       & !core_side_reset
       & (!notice_pending | BREAK = 2)
       & request_count < FIFO_DEPTH;
end;

function response_valid(): boolean;
begin
  return !host_side_reset & (notice_pending | response_count > 0);
end;

-- Engine procedures

procedure clear_command();
begin
  undefine command_tag;
  undefine command_opcode;
  words_left := 0;
end;

procedure decode(beat: request_beat_t);
var found: boolean;
begin
  assert beat.command "data beat executed as a command";

  -- The tile must start exactly the command that the host expects next.
  found := false;
  for i: window_index_t do
    if !found & i < pending_count then
      if !pending[i].started then
        assert pending[i].tag = beat.tag "host and tile disagree on the next command";
        pending[i].started := true;
        found := true;
      end;
    end;
  end;
  assert found "tile starts a command that the host has dropped";

  discard := false;
  command_tag := beat.tag;
  command_opcode := beat.opcode;
  words_left := beat.count;
  if beat.count = 0 | beat.opcode = bad_command then
    engine := engine_status;
  elsif beat.opcode = write_burst then
    engine := engine_write;
  else
    engine := engine_read;
  end;
end;

procedure reset_backdoor();
begin
  host_side_reset := true;
  core_side_reset := true;
  notice_pending := (BREAK != 3);
  undefine request_fifo;
  request_count := 0;
  undefine response_fifo;
  response_count := 0;
  engine := engine_reset;
  discard := false;
  clear_command();
end;

startstate "power-up"
begin
  offer_valid := false;
  undefine offer;
  offer_crossed_reset := false;
  data_left := 0;
  undefine data_tag;
  next_tag := 0;
  undefine pending;
  pending_count := 0;

  undefine request_fifo;
  request_count := 0;
  undefine response_fifo;
  response_count := 0;

  host_side_reset := false;
  notice_pending := false;
  core_side_reset := false;
  engine := engine_idle;
  discard := false;
  draining := false;
  clear_command();
  undefine pipeline;
  pipeline_count := 0;

  resets_off := false;
end;

-- Host

ruleset opcode: opcode_t; count: count_t do
  rule "host offers a command beat"
    !offer_valid & data_left = 0 & pending_count < HOST_WINDOW
  ==>
  begin
    offer_valid := true;
    offer_crossed_reset := false;
    offer.command := true;
    offer.opcode := opcode;
    offer.count := count;
    offer.tag := next_tag;
    next_tag := (next_tag + 1) % TAGS;
  end;
end;

rule "host offers a data beat"
  !offer_valid & data_left > 0
==>
begin
  offer_valid := true;
  offer_crossed_reset := false;
  offer.command := false;
  undefine offer.opcode;
  undefine offer.count;
  offer.tag := data_tag;
  data_left := data_left - 1;
  if data_left = 0 then
    undefine data_tag;
  end;
end;

-- Valid may fall only across a reset, that is after the host has taken the
-- reset beat while it was offering.
rule "host withdraws a beat held through a reset"
  offer_valid & offer_crossed_reset
==>
begin
  offer_valid := false;
  offer_crossed_reset := false;
  undefine offer;
end;

rule "request beat transfer"
  offer_valid & request_ready()
==>
var index: window_count_t;
begin
  push_request(offer);
  if offer.command then
    index := pending_count;
    pending[index].tag := offer.tag;
    pending[index].opcode := offer.opcode;
    pending[index].started := false;
    if offer.opcode = read_burst then
      pending[index].beats_due := offer.count;
    else
      pending[index].beats_due := 0;
      if offer.opcode = write_burst & offer.count > 0 then
        data_left := offer.count;
        data_tag := offer.tag;
      end;
    end;
    pending_count := pending_count + 1;
  end;
  offer_valid := false;
  offer_crossed_reset := false;
  undefine offer;
end;

rule "response beat transfer"
  response_valid()
==>
var beat: response_beat_t;
begin
  if notice_pending then
    -- reset beat: every command sent so far is dropped
    notice_pending := false;
    undefine pending;
    pending_count := 0;
    data_left := 0;
    undefine data_tag;
    offer_crossed_reset := offer_valid;
  else
    beat := pop_response();
    assert pending_count > 0 "response beat with no command outstanding";
    assert pending[0].tag = beat.tag "response beat for another command";
    if beat.kind = data_beat then
      assert pending[0].opcode = read_burst & pending[0].beats_due > 0 "unexpected data beat";
      pending[0].beats_due := pending[0].beats_due - 1;
    else
      assert pending[0].started "status beat for a command never started";
      assert pending[0].beats_due = 0 "status beat before the last data beat";
      for i: window_index_t do
        if i < pending_count - 1 then
          pending[i] := pending[i + 1];
        end;
      end;
      pending_count := pending_count - 1;
      undefine pending[pending_count];
    end;
  end;
end;

-- Burst engine

rule "engine takes a beat while idle"
  !core_side_reset & engine = engine_idle & !draining & request_count > 0
==>
var beat: request_beat_t;
begin
  beat := pop_request();
  if beat.command | BREAK = 1 then
    decode(beat);
  else
    assert discard "data beat while no write burst is open";
  end;
end;

rule "engine takes a data beat"
  !core_side_reset & engine = engine_write & request_count > 0 & pipeline_count < PIPELINE_SLOTS
==>
var beat: request_beat_t;
begin
  beat := pop_request();
  assert !beat.command "command beat inside a write burst";
  assert beat.tag = command_tag "data beat of another command";
  push_access(false, command_tag);
  words_left := words_left - 1;
  if words_left = 0 then
    engine := engine_status;
  end;
end;

-- A read word cannot be held back in the row pipeline, so its place in the
-- response FIFO is reserved when the read is issued.
rule "engine issues a read"
  !core_side_reset & engine = engine_read & pipeline_count < PIPELINE_SLOTS
  & (response_count + reads_in_flight() < FIFO_DEPTH | BREAK = 5)
==>
begin
  push_access(true, command_tag);
  words_left := words_left - 1;
  if words_left = 0 then
    engine := engine_status;
  end;
end;

rule "engine sends the status beat"
  !core_side_reset & engine = engine_status & pipeline_count = 0 & response_count < FIFO_DEPTH
==>
begin
  push_response(status_beat, command_tag);
  engine := engine_idle;
  clear_command();
end;

rule "row pipeline returns an access"
  pipeline_count > 0
==>
var head: access_t;
begin
  head := pipeline[0];
  for i: slot_index_t do
    if i < pipeline_count - 1 then
      pipeline[i] := pipeline[i + 1];
    end;
  end;
  pipeline_count := pipeline_count - 1;
  undefine pipeline[pipeline_count];

  if head.read & !core_side_reset & !draining then
    push_response(data_beat, head.tag);
  end;
  if pipeline_count = 0 then
    draining := false;
  end;
end;

-- Resets

rule "core reset"
  !resets_off
==>
begin
  reset_backdoor();
  undefine pipeline;
  pipeline_count := 0;
  if BREAK != 6 then
    draining := false;
  end;
end;

-- A host reset leaves the core pipeline running, so read words of the
-- interrupted burst can still come back after it.
rule "host reset"
  !resets_off
==>
begin
  reset_backdoor();
  draining := (BREAK != 4) & pipeline_count > 0;
end;

rule "host side leaves reset"
  host_side_reset
==>
begin
  host_side_reset := false;
end;

rule "core side leaves reset"
  core_side_reset
==>
begin
  core_side_reset := false;
  engine := engine_idle;
  discard := true;
end;

rule "no more resets"
  !resets_off
==>
begin
  resets_off := true;
end;

-- Progress

liveness "every command completes once resets stop"
  resets_off
  & pending_count = 0 & !offer_valid & data_left = 0
  & request_count = 0 & response_count = 0 & pipeline_count = 0
  & engine = engine_idle & !notice_pending
  & !host_side_reset & !core_side_reset;
