-- ----------------------------------------------------------------------------
-- pipeline.m : rx_steer dispatch and credit pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

const
  LANES        : 2;
  DEPTH        : 2;
  POINTERS     : 4;
  SHIFT        : 2;    -- see normalize
  IO_FLITS     : 1;
  COUNTS       : 4;
  LATENCY      : 9;

  -- Between two link edges there are one or two core edges (1.35 core
  -- cycles per link cycle).
  CORE_EDGES   : 2;

  -- Link edges that a core reset is held, from the reset rule of the
  -- interface (four cycles of the slowest clock).
  RESET_EDGES  : 4;

  -- Link edges from an empty pipeline to quiet. The bank's dispatched count
  -- reaches the core side one register after its write pointer, so quiet on
  -- the first edge after the last write is one cycle early.
  QUIET_DELAY  : 1;

  -- The discard steps the lanes in link order, as the reads do. Credits are
  -- pooled over the lanes and headers alternate between them, so a lane
  -- discarded ahead of the other returns credits that the other lane cannot
  -- take.
  DISCARD_IN_ORDER : true;

  -- The initial grant is returned again after a core reset alone, as after
  -- a link reset.
  REGRANT      : false;

  HEADER_TRAFFIC : true;
  IO_TRAFFIC     : true;
  DRAIN_CHECK    : true;

  -- Crossings into the core domain: write pointer and mark count of each
  -- lane, then these
  IO_WRITE     : 2 * LANES;
  IO_COUNT     : 2 * LANES + 1;
  BANK_QUIET   : 2 * LANES + 2;
  IO_QUIET     : 2 * LANES + 3;
  CORE_RELEASE : 2 * LANES + 4;

  -- Crossings into the link domain: read pointer of each lane, then these
  IO_READ      : LANES;
  BANK_READY   : LANES + 1;
  IO_READY     : LANES + 2;
  LINK_RELEASE : LANES + 3;

type
  Lane      : 0..LANES-1;
  Slot      : 0..DEPTH-1;
  Pointer   : 0..POINTERS-1;
  IoPointer : 0..4*IO_FLITS-1;
  Flit      : 0..IO_FLITS-1;
  FlitCount : 0..2*IO_FLITS-1;
  Count     : 0..COUNTS-1;
  Headers   : 0..LANES;
  Credits   : 0..LANES*DEPTH;
  Age       : 0..LATENCY;
  Side      : enum { BANK_SIDE, IO_SIDE };

  -- Send choices: 0 idle, 1 to 7 a cache/mem half (see half_headers),
  -- 8 an io half (unmarked first, or the second), 9 a marked io first half
  Send      : 0..9;
  ToCore    : 0..2*LANES+4;
  ToLink    : 0..LANES+3;

  -- A source that changed since the other clock's last edge is sampled
  -- there at its new value, or at its previous one when the change lands
  -- late (one bit of a Gray code is caught before it settles).
  Crossing  : enum { SETTLED, FRESH, LATE };

  Kind      : enum { EMPTY, CACHE_MEM, IO_FIRST, IO_SECOND };
  NextHalf  : enum { FIRST_HALF, CACHE_SECOND, IO_SECOND_HALF };
  Control   : enum { RUN, STOP, DRAIN, QUIET };

  Half : record
    kind    : Kind;
    headers : Headers;
    mark    : array [0..1] of boolean;
  end;

  Beat : record
    headers : Headers;
    mark    : array [0..1] of boolean;
  end;

  Entry : record
    valid : boolean;
    mark  : boolean;
  end;

  PointerSync : record
    first  : Pointer;
    second : Pointer;
  end;

  IoSync : record
    first  : IoPointer;
    second : IoPointer;
  end;

  CountSync : record
    first  : Count;
    second : Count;
  end;

  BitSync : record
    first  : boolean;
    second : boolean;
  end;

  Controller : record
    hdr_credits : Credits;
    io_credits  : 0..IO_FLITS;
    next        : NextHalf;
  end;

  -- Link domain of the block
  LinkSide : record
    flit_ready       : boolean;
    control          : Control;
    drain            : 0..QUIET_DELAY;
    quiet            : boolean;
    stage            : array [0..2] of Half;
    broadcast        : Beat;
    bank_in          : Beat;
    sram             : array [Lane] of Entry;
    write_turn       : Lane;
    write_pointer    : array [Lane] of Pointer;
    mark_count       : array [Lane] of Count;
    steer_count      : Count;
    entry            : array [Lane] of array [Slot] of boolean;
    io_write_pointer : IoPointer;
    io_count         : Count;
    io_mark          : array [Flit] of boolean;
    read_sync        : array [Lane] of PointerSync;
    read_seen        : array [Lane] of Pointer;
    io_read_sync     : IoSync;
    io_seen          : FlitCount;
    ready_sync       : array [Side] of BitSync;
    reset_sync       : BitSync;
    bank_free        : Credits;
    return_hdr       : Credits;
    return_io        : 0..IO_FLITS;
    credit_hdr       : Credits;
    credit_io        : 0..IO_FLITS;
  end;

  -- Core domain of the bank
  BankSide : record
    write_sync   : array [Lane] of PointerSync;
    mark_sync    : array [Lane] of CountSync;
    dispatched   : Count;
    delivered    : Count;
    read_pointer : array [Lane] of Pointer;
    out          : Beat;
    read_turn    : Lane;
    ready        : boolean;
    quiet_sync   : BitSync;
  end;

  -- Core domain of the io path
  IoSide : record
    write_sync   : IoSync;
    count_sync   : CountSync;
    dispatched   : Count;
    delivered    : Count;
    read_pointer : IoPointer;
    queue        : 0..2;
    queue_mark   : boolean;
    port         : 0..2;
    port_mark    : boolean;
    running      : boolean;
    core_up      : boolean;
    quiet_sync   : BitSync;
  end;

  CoreReset : record
    asserted : boolean;
    held     : 0..RESET_EDGES;
    sync     : BitSync;
  end;

var
  controller : Controller;
  link       : LinkSide;
  bank       : BankSide;
  io         : IoSide;
  reset      : CoreReset;
  phase      : 0..CORE_EDGES;
  to_core    : array [ToCore] of Crossing;
  to_link    : array [ToLink] of Crossing;

  -- Link edges since each freed entry's read, oldest first
  hdr_age    : array [0..LANES*DEPTH-1] of Age;
  hdr_ages   : Credits;
  io_age     : array [Flit] of Age;
  io_ages    : 0..IO_FLITS;

-- ----------------------------------------------------------------------------
-- Codes and counts
-- ----------------------------------------------------------------------------

function gray(v : 0..15) : 0..15;
begin
  return v ^ (v >> 1);
end;

function one_step(a : 0..15; b : 0..15) : boolean;
var
  d : 0..15;
begin
  d := gray(a) ^ gray(b);
  return d = 0 | d = 1 | d = 2 | d = 4 | d = 8;
end;

function next_pointer(p : Pointer) : Pointer;
begin
  return (p + 1) % POINTERS;
end;

function previous_pointer(p : Pointer) : Pointer;
begin
  return (p + POINTERS - 1) % POINTERS;
end;

function pointer_gap(a : Pointer; b : Pointer) : Pointer;
begin
  return (a + POINTERS - b) % POINTERS;
end;

function next_io(p : IoPointer) : IoPointer;
begin
  return (p + 1) % (4 * IO_FLITS);
end;

function previous_io(p : IoPointer) : IoPointer;
begin
  return (p + 4 * IO_FLITS - 1) % (4 * IO_FLITS);
end;

function io_gap(a : IoPointer; b : IoPointer) : IoPointer;
begin
  return (a + 4 * IO_FLITS - b) % (4 * IO_FLITS);
end;

-- Flits whose last word has been read
function io_freed(p : IoPointer) : FlitCount;
begin
  return p / 2;
end;

-- Flits whose first word has been written
function io_started(p : IoPointer) : FlitCount;
begin
  return ((p + 1) / 2) % (2 * IO_FLITS);
end;

function flit_gap(a : FlitCount; b : FlitCount) : FlitCount;
begin
  return (a + 2 * IO_FLITS - b) % (2 * IO_FLITS);
end;

function count_gap(a : Count; b : Count) : Count;
begin
  return (a + COUNTS - b) % COUNTS;
end;

function other(l : Lane) : Lane;
begin
  return (l + 1) % LANES;
end;

function marks(b : Beat) : 0..2;
var
  n : 0..2;
begin
  n := 0;
  for i : 0..1 do
    if i < b.headers then
      if b.mark[i] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Halves sent by the link controller
-- ----------------------------------------------------------------------------

-- 1: no header, 2: u, 3: m, 4: u u, 5: u m, 6: m u, 7: m m
function half_headers(s : Send) : 0..2;
begin
  return s <= 1 ? 0 : (s <= 3 ? 1 : 2);
end;

function half_mark(s : Send; i : 0..1) : boolean;
begin
  return i = 0 ? (s = 3 | s = 6 | s = 7) : (s = 5 | s = 7);
end;

function header_half_ok(s : Send) : boolean;
begin
  return half_headers(s) <= LANES
       & half_headers(s) <= controller.hdr_credits
       & (HEADER_TRAFFIC | half_headers(s) = 0);
end;

function can_send(s : Send) : boolean;
begin
  if s = 0 then
    return true;
  end;
  if !link.flit_ready then
    return false;
  end;
  switch controller.next
    case FIRST_HALF :
      return s <= 7 ? header_half_ok(s) : IO_TRAFFIC & controller.io_credits > 0;
    case CACHE_SECOND :
      return s <= 7 & header_half_ok(s);
    case IO_SECOND_HALF :
      return s = 8;
  endswitch;
end;

function sent_half(s : Send) : Half;
var
  h : Half;
begin
  undefine h;
  if s = 1 then
    h.kind := EMPTY;
  elsif s <= 7 then
    h.kind := CACHE_MEM;
    h.headers := half_headers(s);
    for i : 0..1 do
      if i < h.headers then
        h.mark[i] := half_mark(s, i);
      end;
    end;
  elsif controller.next = IO_SECOND_HALF then
    h.kind := IO_SECOND;
  else
    h.kind := IO_FIRST;
    h.mark[0] := s = 9;
  end;
  return h;
end;

function empty_half() : Half;
var
  h : Half;
begin
  undefine h;
  h.kind := EMPTY;
  return h;
end;

function empty_beat() : Beat;
var
  b : Beat;
begin
  undefine b;
  b.headers := 0;
  return b;
end;

function empty_entry() : Entry;
var
  e : Entry;
begin
  undefine e;
  e.valid := false;
  return e;
end;

-- ----------------------------------------------------------------------------
-- Pipeline contents
-- ----------------------------------------------------------------------------

function half_hdr(h : Half) : Headers;
begin
  return h.kind = CACHE_MEM ? h.headers : 0;
end;

function link_headers(side : LinkSide) : Credits;
var
  n : Credits;
begin
  n := side.broadcast.headers + side.bank_in.headers;
  for s : 0..2 do
    n := n + half_hdr(side.stage[s]);
  end;
  for l : Lane do
    if side.sram[l].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function pipeline_empty(side : LinkSide) : boolean;
begin
  return link_headers(side) = 0
       & forall s : 0..2 do side.stage[s].kind = EMPTY end;
end;

function buffered_headers() : Credits;
var
  n : Credits;
begin
  n := 0;
  for l : Lane do
    n := n + pointer_gap(link.write_pointer[l], bank.read_pointer[l]);
  end;
  return n;
end;

-- Freed header entries whose credit has not reached the credit output register
function freed_headers() : Credits;
var
  n : Credits;
begin
  n := link.bank_free + link.return_hdr;
  for l : Lane do
    n := n + pointer_gap(bank.read_pointer[l], link.read_seen[l]);
  end;
  return n;
end;

function freed_flits() : 0..IO_FLITS;
begin
  return flit_gap(io_freed(io.read_pointer), link.io_seen) + link.return_io;
end;

function link_io_flits() : 0..3;
var
  n : 0..3;
begin
  n := 0;
  for s : 0..2 do
    if link.stage[s].kind = IO_FIRST then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Lane of the oldest header still in a lane: headers alternate between the
-- lanes in link order from lane 0 after the link reset.
function oldest_lane() : Lane;
var
  n : 0..3*LANES*DEPTH;
begin
  n := buffered_headers();
  for l : Lane do
    if link.sram[l].valid then
      n := n + 1;
    end;
  end;
  return (link.write_turn + 2 * LANES * DEPTH - n) % LANES;
end;

-- Marked headers between steering and the channel port
function marked_headers() : 0..LANES*DEPTH*3;
var
  n : 0..LANES*DEPTH*3;
  p : Pointer;
begin
  n := marks(link.broadcast) + marks(link.bank_in) + marks(bank.out);
  for l : Lane do
    if link.sram[l].valid then
      if link.sram[l].mark then
        n := n + 1;
      end;
    end;
    p := bank.read_pointer[l];
    for k : 0..POINTERS-1 do
      if k < pointer_gap(link.write_pointer[l], bank.read_pointer[l]) then
        if link.entry[l][p % DEPTH] then
          n := n + 1;
        end;
        p := next_pointer(p);
      end;
    end;
  end;
  return n;
end;

-- Marked io flits between the io write and the io port, by first word
function marked_flits() : 0..IO_FLITS+2;
var
  n : 0..IO_FLITS+2;
  p : IoPointer;
begin
  n := 0;
  if io.queue > 0 then
    if io.queue_mark then
      n := n + 1;
    end;
  end;
  if io.port > 0 then
    if io.port_mark then
      n := n + 1;
    end;
  end;
  p := io.read_pointer;
  for k : 0..4*IO_FLITS-1 do
    if k < io_gap(link.io_write_pointer, io.read_pointer) then
      if p % 2 = 0 then
        if link.io_mark[(p / 2) % IO_FLITS] then
          n := n + 1;
        end;
      end;
      p := next_io(p);
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Credit ages
-- ----------------------------------------------------------------------------

-- A freed entry beyond the grant, or a credit returned for no freed entry,
-- is left to the credit invariants.
procedure free_header();
begin
  if hdr_ages < LANES * DEPTH then
    hdr_age[hdr_ages] := 0;
    hdr_ages := hdr_ages + 1;
  end;
end;

procedure free_flit();
begin
  if io_ages < IO_FLITS then
    io_age[io_ages] := 0;
    io_ages := io_ages + 1;
  end;
end;

-- One link edge passes, and n header credits enter the credit output register
procedure age_headers(n : Credits);
var
  k : Credits;
begin
  for i : 0..LANES*DEPTH-1 do
    if i < hdr_ages then
      if hdr_age[i] = LATENCY then
        error "header credit later than the latency bound";
      end;
      hdr_age[i] := hdr_age[i] + 1;
    end;
  end;
  k := n < hdr_ages ? n : hdr_ages;
  for i : 0..LANES*DEPTH-1 do
    if i + k < hdr_ages then
      hdr_age[i] := hdr_age[i + k];
    end;
  end;
  for i : 0..LANES*DEPTH-1 do
    if i + k >= hdr_ages & i < hdr_ages then
      undefine hdr_age[i];
    end;
  end;
  hdr_ages := hdr_ages - k;
end;

procedure age_flits(n : 0..IO_FLITS);
var
  k : 0..IO_FLITS;
begin
  for i : Flit do
    if i < io_ages then
      if io_age[i] = LATENCY then
        error "io credit later than the latency bound";
      end;
      io_age[i] := io_age[i] + 1;
    end;
  end;
  k := n < io_ages ? n : io_ages;
  for i : Flit do
    if i + k < io_ages then
      io_age[i] := io_age[i + k];
    end;
  end;
  for i : Flit do
    if i + k >= io_ages & i < io_ages then
      undefine io_age[i];
    end;
  end;
  io_ages := io_ages - k;
end;

-- ----------------------------------------------------------------------------
-- Canonical offsets
-- ----------------------------------------------------------------------------

-- Every decision and check uses differences of pointers or counts, so each
-- lane's pointers, each lane's mark counts and the io pointers and counts can
-- be shifted together without changing the behaviour. Shifting them back
-- after each step leaves one state for each set of differences. Lane
-- pointers move by SHIFT, even and a multiple of DEPTH, so that each entry
-- keeps its slot and the read turn its parity.
procedure normalize();
var
  d : Pointer;
  k : Count;
  t : Count;
  w : IoPointer;
begin
  for l : Lane do
    d := link.read_seen[l] - link.read_seen[l] % SHIFT;
    link.write_pointer[l]     := pointer_gap(link.write_pointer[l], d);
    link.read_seen[l]         := pointer_gap(link.read_seen[l], d);
    link.read_sync[l].first   := pointer_gap(link.read_sync[l].first, d);
    link.read_sync[l].second  := pointer_gap(link.read_sync[l].second, d);
    bank.write_sync[l].first  := pointer_gap(bank.write_sync[l].first, d);
    bank.write_sync[l].second := pointer_gap(bank.write_sync[l].second, d);
    bank.read_pointer[l]      := pointer_gap(bank.read_pointer[l], d);
  end;

  t := 0;
  for l : Lane do
    k := link.mark_count[l];
    t := (t + k) % COUNTS;
    link.mark_count[l]       := 0;
    bank.mark_sync[l].first  := count_gap(bank.mark_sync[l].first, k);
    bank.mark_sync[l].second := count_gap(bank.mark_sync[l].second, k);
  end;
  link.steer_count := count_gap(link.steer_count, t);
  bank.dispatched  := count_gap(bank.dispatched, t);
  if bank.ready then
    bank.delivered := count_gap(bank.delivered, t);
  end;

  k := link.io_count;
  link.io_count        := 0;
  io.count_sync.first  := count_gap(io.count_sync.first, k);
  io.count_sync.second := count_gap(io.count_sync.second, k);
  io.dispatched        := count_gap(io.dispatched, k);
  if io.running then
    io.delivered := count_gap(io.delivered, k);
  end;

  w := 2 * (link.io_seen - link.io_seen % IO_FLITS);
  link.io_write_pointer    := io_gap(link.io_write_pointer, w);
  link.io_seen             := flit_gap(link.io_seen, w / 2);
  link.io_read_sync.first  := io_gap(link.io_read_sync.first, w);
  link.io_read_sync.second := io_gap(link.io_read_sync.second, w);
  io.write_sync.first      := io_gap(io.write_sync.first, w);
  io.write_sync.second     := io_gap(io.write_sync.second, w);
  io.read_pointer          := io_gap(io.read_pointer, w);
end;

-- ----------------------------------------------------------------------------
-- Start: after power-up, with the initial grant at the link controller
-- ----------------------------------------------------------------------------

startstate "running"
begin
  controller.hdr_credits := LANES * DEPTH;
  controller.io_credits  := IO_FLITS;
  controller.next        := FIRST_HALF;

  undefine link;
  link.flit_ready := true;
  link.control    := RUN;
  link.drain      := 0;
  link.quiet      := false;
  for s : 0..2 do
    link.stage[s] := empty_half();
  end;
  link.broadcast  := empty_beat();
  link.bank_in    := empty_beat();
  link.write_turn := 0;
  for l : Lane do
    link.sram[l]             := empty_entry();
    link.write_pointer[l]    := 0;
    link.mark_count[l]       := 0;
    link.read_sync[l].first  := 0;
    link.read_sync[l].second := 0;
    link.read_seen[l]        := 0;
  end;
  link.steer_count         := 0;
  link.io_write_pointer    := 0;
  link.io_count            := 0;
  link.io_read_sync.first  := 0;
  link.io_read_sync.second := 0;
  link.io_seen             := 0;
  for s : Side do
    link.ready_sync[s].first  := true;
    link.ready_sync[s].second := true;
  end;
  link.reset_sync.first  := true;
  link.reset_sync.second := true;
  link.bank_free  := 0;
  link.return_hdr := 0;
  link.return_io  := 0;
  link.credit_hdr := 0;
  link.credit_io  := 0;

  undefine bank;
  for l : Lane do
    bank.write_sync[l].first  := 0;
    bank.write_sync[l].second := 0;
    bank.mark_sync[l].first   := 0;
    bank.mark_sync[l].second  := 0;
    bank.read_pointer[l]      := 0;
  end;
  bank.dispatched := 0;
  bank.delivered  := 0;
  bank.out        := empty_beat();
  bank.read_turn  := 0;
  bank.ready      := true;
  bank.quiet_sync.first  := false;
  bank.quiet_sync.second := false;

  undefine io;
  io.write_sync.first  := 0;
  io.write_sync.second := 0;
  io.count_sync.first  := 0;
  io.count_sync.second := 0;
  io.dispatched   := 0;
  io.delivered    := 0;
  io.read_pointer := 0;
  io.queue        := 0;
  io.port         := 0;
  io.running      := true;
  io.core_up      := true;
  io.quiet_sync.first  := false;
  io.quiet_sync.second := false;

  undefine reset;
  reset.asserted    := false;
  reset.sync.first  := true;
  reset.sync.second := true;

  phase := 1;
  for c : ToCore do
    to_core[c] := SETTLED;
  end;
  for c : ToLink do
    to_link[c] := SETTLED;
  end;

  undefine hdr_age;
  hdr_ages := 0;
  undefine io_age;
  io_ages := 0;
end;

-- ----------------------------------------------------------------------------
-- Link edge
-- ----------------------------------------------------------------------------

function late_on_link(c : ToLink) : boolean;
begin
  return to_link[c] = LATE;
end;

ruleset send : Send do
  rule "link edge"
    phase >= 1 & can_send(send)
  ==>
  var
    was      : LinkSide;
    next     : Control;
    in_reset : boolean;
    core_up  : boolean;
    take     : boolean;
    mid_flit : boolean;
    lane     : Lane;
    free     : Credits;
    pointer  : Pointer;
    io_word  : IoPointer;
  begin
    was := link;

    -- credits reach the link controller
    if controller.hdr_credits + was.credit_hdr > LANES * DEPTH
       | controller.io_credits + was.credit_io > IO_FLITS then
      error "credit returned beyond the grant";
    end;
    controller.hdr_credits := controller.hdr_credits + was.credit_hdr;
    controller.io_credits  := controller.io_credits + was.credit_io;

    -- credit output register
    age_headers(was.return_hdr);
    age_flits(was.return_io);
    link.credit_hdr := was.return_hdr;
    link.credit_io  := was.return_io;

    -- top return register
    link.return_hdr := was.bank_free;
    link.return_io  := flit_gap(io_freed(was.io_read_sync.second), was.io_seen);

    -- bank free-count register
    free := 0;
    for l : Lane do
      free := free + pointer_gap(was.read_sync[l].second, was.read_seen[l]);
    end;
    link.bank_free := free;

    -- read pointer synchronizers
    for l : Lane do
      link.read_seen[l] := was.read_sync[l].second;
      link.read_sync[l].second := was.read_sync[l].first;
      link.read_sync[l].first :=
        late_on_link(l) ? previous_pointer(bank.read_pointer[l]) : bank.read_pointer[l];
    end;
    link.io_seen := io_freed(was.io_read_sync.second);
    link.io_read_sync.second := was.io_read_sync.first;
    link.io_read_sync.first :=
      late_on_link(IO_READ) ? previous_io(io.read_pointer) : io.read_pointer;

    -- ready and reset synchronizers
    link.ready_sync[BANK_SIDE].second := was.ready_sync[BANK_SIDE].first;
    link.ready_sync[BANK_SIDE].first  :=
      late_on_link(BANK_READY) ? !bank.ready : bank.ready;
    link.ready_sync[IO_SIDE].second := was.ready_sync[IO_SIDE].first;
    link.ready_sync[IO_SIDE].first  :=
      late_on_link(IO_READY) ? !io.running : io.running;
    if !reset.asserted then
      link.reset_sync.second := was.reset_sync.first;
      link.reset_sync.first  := !late_on_link(LINK_RELEASE);
    end;

    -- reset handshake
    in_reset := !was.reset_sync.second;
    core_up  := !in_reset
                & was.ready_sync[BANK_SIDE].second & was.ready_sync[IO_SIDE].second;
    next := was.control;
    link.drain := 0;
    switch was.control
      case RUN :
        if in_reset then
          next := STOP;
        end;
      case STOP :
        if !was.flit_ready & controller.next = FIRST_HALF then
          next := DRAIN;
        end;
      case DRAIN :
        if pipeline_empty(was) then
          if was.drain = QUIET_DELAY then
            next := QUIET;
          else
            link.drain := was.drain + 1;
          end;
        end;
      case QUIET :
        if core_up then
          next := RUN;
          if REGRANT then
            if controller.hdr_credits > 0 | controller.io_credits > 0 then
              error "credit returned beyond the grant";
            end;
            controller.hdr_credits := LANES * DEPTH;
            controller.io_credits  := IO_FLITS;
          end;
        end;
    endswitch;
    link.control := next;
    link.quiet := next = QUIET;
    if link.quiet != was.quiet then
      to_core[BANK_QUIET] := FRESH;
      to_core[IO_QUIET] := FRESH;
    end;

    -- flit input register
    take := send != 0;
    mid_flit := controller.next != FIRST_HALF;
    if take then
      mid_flit := controller.next = FIRST_HALF;
    end;
    link.flit_ready := (was.control = RUN | was.control = STOP)
                       & (was.control != STOP | mid_flit);
    if was.flit_ready & !link.flit_ready & mid_flit then
      error "flit_ready fell inside a flit";
    end;

    -- SRAM write
    for l : Lane do
      if was.sram[l].valid then
        pointer := was.write_pointer[l];
        if pointer_gap(pointer, bank.read_pointer[l]) = DEPTH then
          error "header written to a full lane";
        end;
        link.entry[l][pointer % DEPTH] := was.sram[l].mark;
        link.write_pointer[l] := next_pointer(pointer);
        to_core[l] := FRESH;
        if was.sram[l].mark then
          link.mark_count[l] := (was.mark_count[l] + 1) % COUNTS;
          to_core[LANES + l] := FRESH;
        end;
      end;
    end;

    -- SRAM write registers, alternating lanes
    for l : Lane do
      link.sram[l] := empty_entry();
    end;
    lane := was.write_turn;
    for i : 0..1 do
      if i < was.bank_in.headers then
        link.sram[lane].valid := true;
        link.sram[lane].mark  := was.bank_in.mark[i];
        lane := other(lane);
      end;
    end;
    link.write_turn := lane;

    -- bank input register
    link.bank_in := was.broadcast;

    -- broadcast register and dispatched count
    link.broadcast := empty_beat();
    if was.stage[2].kind = CACHE_MEM then
      link.broadcast.headers := was.stage[2].headers;
      for i : 0..1 do
        if i < was.stage[2].headers then
          link.broadcast.mark[i] := was.stage[2].mark[i];
          if was.stage[2].mark[i] then
            link.steer_count := (link.steer_count + 1) % COUNTS;
          end;
        end;
      end;
    end;

    -- io buffer write, at the end of the align stage
    if was.stage[2].kind = IO_FIRST | was.stage[2].kind = IO_SECOND then
      io_word := was.io_write_pointer;
      if io_gap(io_word, io.read_pointer) = 2 * IO_FLITS then
        error "io word written to a full io buffer";
      end;
      if was.stage[2].kind = IO_FIRST then
        link.io_mark[(io_word / 2) % IO_FLITS] := was.stage[2].mark[0];
        if was.stage[2].mark[0] then
          link.io_count := (was.io_count + 1) % COUNTS;
          to_core[IO_COUNT] := FRESH;
        end;
      end;
      link.io_write_pointer := next_io(io_word);
      to_core[IO_WRITE] := FRESH;
    end;

    for l : Lane do
      if !one_step(was.write_pointer[l], link.write_pointer[l])
         | !one_step(was.mark_count[l], link.mark_count[l]) then
        error "write pointer or mark count changed in more than one bit";
      end;
    end;
    if !one_step(was.io_write_pointer, link.io_write_pointer)
       | !one_step(was.io_count, link.io_count) then
      error "io write pointer or io count changed in more than one bit";
    end;

    -- unpack and align
    link.stage[2] := was.stage[1];
    link.stage[1] := was.stage[0];
    link.stage[0] := take ? sent_half(send) : empty_half();

    -- link controller
    if take then
      if send <= 7 then
        controller.hdr_credits := controller.hdr_credits - half_headers(send);
      elsif controller.next = FIRST_HALF then
        controller.io_credits := controller.io_credits - 1;
      end;
      switch controller.next
        case FIRST_HALF :
          controller.next := send <= 7 ? CACHE_SECOND : IO_SECOND_HALF;
        else
          controller.next := FIRST_HALF;
      endswitch;
    end;

    if reset.asserted & reset.held < RESET_EDGES then
      reset.held := reset.held + 1;
    end;
    phase := 0;
    for c : ToLink do
      to_link[c] := SETTLED;
    end;
    normalize();
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Core edge
-- ----------------------------------------------------------------------------

function late_on_core(c : ToCore) : boolean;
begin
  return to_core[c] = LATE;
end;

ruleset ch_ready : boolean; io_ready : boolean do
  rule "core edge"
    phase < CORE_EDGES
    & (ch_ready | bank.out.headers > 0)
    & (io_ready | io.port > 0)
  ==>
  var
    b         : BankSide;
    f         : IoSide;
    active    : boolean;
    empty     : array [Lane] of boolean;
    lanes     : boolean;
    transfer  : boolean;
    space     : boolean;
    take      : array [Lane] of boolean;
    first     : Lane;
    beat      : Beat;
    pointer   : Pointer;
    io_empty  : boolean;
    port_free : boolean;
    word      : IoPointer;
    sum       : Count;
  begin
    b := bank;
    f := io;
    active := !reset.asserted & reset.sync.second;

    -- core reset synchronizer
    if !reset.asserted then
      reset.sync.second := reset.sync.first;
      reset.sync.first  := !late_on_core(CORE_RELEASE);
    end;

    -- pointer and count synchronizers, reset by the link reset only
    sum := 0;
    for l : Lane do
      bank.write_sync[l].second := b.write_sync[l].first;
      bank.write_sync[l].first :=
        late_on_core(l) ? previous_pointer(link.write_pointer[l]) : link.write_pointer[l];
      bank.mark_sync[l].second := b.mark_sync[l].first;
      bank.mark_sync[l].first :=
        late_on_core(LANES + l) ? count_gap(link.mark_count[l], 1) : link.mark_count[l];
      sum := (sum + b.mark_sync[l].second) % COUNTS;
    end;
    bank.dispatched := sum;
    io.write_sync.second := f.write_sync.first;
    io.write_sync.first :=
      late_on_core(IO_WRITE) ? previous_io(link.io_write_pointer) : link.io_write_pointer;
    io.count_sync.second := f.count_sync.first;
    io.count_sync.first :=
      late_on_core(IO_COUNT) ? count_gap(link.io_count, 1) : link.io_count;
    io.dispatched := f.count_sync.second;

    if active then

      -- bank quiet synchronizer
      bank.quiet_sync.second := b.quiet_sync.first;
      bank.quiet_sync.first  := late_on_core(BANK_QUIET) ? !link.quiet : link.quiet;

      for l : Lane do
        empty[l] := b.write_sync[l].second = b.read_pointer[l];
        take[l]  := false;
      end;
      lanes := forall l : Lane do empty[l] end;

      if b.ready then

        -- channel port
        transfer := b.out.headers > 0 & ch_ready;
        if transfer then
          bank.delivered := (b.delivered + marks(b.out)) % COUNTS;
        end;
        space := b.out.headers = 0 | transfer;

        -- reads into the output register in link order, at most one per
        -- lane, with slot 0 from the lane whose turn it is
        first := b.read_turn;
        if space & !empty[first] then
          if first != oldest_lane() then
            error "headers out of link order";
          end;
          beat := empty_beat();
          beat.headers := 1;
          beat.mark[0] := link.entry[first][b.read_pointer[first] % DEPTH];
          take[first]  := true;
          if LANES = 2 & !empty[other(first)] then
            beat.headers := 2;
            beat.mark[1] := link.entry[other(first)][b.read_pointer[other(first)] % DEPTH];
            take[other(first)] := true;
          else
            bank.read_turn := other(first);
          end;
          bank.out := beat;
        elsif transfer then
          bank.out := empty_beat();
        end;

        for l : Lane do
          if take[l] then
            pointer := b.read_pointer[l];
            undefine link.entry[l][pointer % DEPTH];
            bank.read_pointer[l] := next_pointer(pointer);
            to_link[l] := FRESH;
            free_header();
          end;
        end;

      else

        -- discard, in link order as the reads, up to one entry per lane
        first := (b.read_pointer[0] + b.read_pointer[LANES - 1]) % LANES;
        take[first] := !empty[first];
        take[other(first)] := !empty[other(first)] & (take[first] | !DISCARD_IN_ORDER);
        for l : Lane do
          if take[l] then
            undefine link.entry[l][b.read_pointer[l] % DEPTH];
            bank.read_pointer[l] := next_pointer(b.read_pointer[l]);
            to_link[l] := FRESH;
            free_header();
          end;
        end;

        -- lane 0 is next when both lanes have been read equally often
        bank.read_turn := (b.read_pointer[0] + b.read_pointer[LANES - 1]) % LANES;

        if lanes & b.out.headers = 0 & b.quiet_sync.second then
          bank.ready := true;
          bank.delivered := b.dispatched;
          to_link[BANK_READY] := FRESH;
        end;
      end;

      for l : Lane do
        if !one_step(b.read_pointer[l], bank.read_pointer[l]) then
          error "read pointer changed in more than one bit";
        end;
      end;

      -- io quiet synchronizer
      io.quiet_sync.second := f.quiet_sync.first;
      io.quiet_sync.first  := late_on_core(IO_QUIET) ? !link.quiet : link.quiet;

      io_empty := f.write_sync.second = f.read_pointer;
      io.core_up := true;

      if f.running then

        -- io port, two beats
        if f.port > 0 & io_ready then
          io.port := f.port - 1;
          if f.port = 1 then
            if f.port_mark then
              io.delivered := (f.delivered + 1) % COUNTS;
            end;
            undefine io.port_mark;
          end;
        end;
        port_free := f.port = 0 | (f.port = 1 & io_ready);

        -- a flit moves to the port with both words
        if port_free & f.queue = 2 then
          io.port := 2;
          io.port_mark := f.queue_mark;
          io.queue := 0;
          undefine io.queue_mark;
        end;

        -- io buffer read
        if !io_empty & io.queue < 2 then
          word := f.read_pointer;
          if word % 2 = 0 then
            io.queue_mark := link.io_mark[(word / 2) % IO_FLITS];
          else
            undefine link.io_mark[(word / 2) % IO_FLITS];
            free_flit();
          end;
          io.queue := io.queue + 1;
          io.read_pointer := next_io(word);
          to_link[IO_READ] := FRESH;
        end;

      else

        -- io discard
        if f.core_up & !io_empty then
          word := f.read_pointer;
          if word % 2 = 1 then
            undefine link.io_mark[(word / 2) % IO_FLITS];
            free_flit();
          end;
          io.read_pointer := next_io(word);
          to_link[IO_READ] := FRESH;
        end;

        if f.core_up & f.quiet_sync.second & io_empty & f.port = 0 & f.queue = 0 then
          io.running := true;
          io.delivered := f.dispatched;
          to_link[IO_READY] := FRESH;
        end;
      end;

      if !one_step(f.read_pointer, io.read_pointer) then
        error "io read pointer changed in more than one bit";
      end;
    end;

    phase := phase + 1;
    for c : ToCore do
      to_core[c] := SETTLED;
    end;
    normalize();
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Late landing
-- ----------------------------------------------------------------------------

-- Crossings are marked late in rising order, so each set of late changes is
-- reached once.
ruleset c : ToCore do
  rule "change lands late in the core domain"
    to_core[c] = FRESH
    & forall d : ToCore do d <= c | to_core[d] != LATE end
  ==>
  begin
    to_core[c] := LATE;
  end;
endruleset;

ruleset c : ToLink do
  rule "change lands late in the link domain"
    to_link[c] = FRESH
    & forall d : ToLink do d <= c | to_link[d] != LATE end
  ==>
  begin
    to_link[c] := LATE;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Core reset alone
-- ----------------------------------------------------------------------------

-- The core side returns to its reset values except the read pointers. The
-- link side's reset synchronizer asserts at once.
rule "core reset asserted"
  !reset.asserted
==>
begin
  reset.asserted    := true;
  reset.held        := 0;
  reset.sync.first  := false;
  reset.sync.second := false;
  to_core[CORE_RELEASE] := SETTLED;
  link.reset_sync.first  := false;
  link.reset_sync.second := false;
  to_link[LINK_RELEASE] := SETTLED;

  if bank.ready then
    to_link[BANK_READY] := FRESH;
  end;
  bank.ready     := false;
  undefine bank.delivered;
  bank.out       := empty_beat();
  bank.read_turn := 0;
  bank.quiet_sync.first  := false;
  bank.quiet_sync.second := false;

  if io.running then
    to_link[IO_READY] := FRESH;
  end;
  io.running   := false;
  io.core_up   := false;
  undefine io.delivered;
  io.queue     := 0;
  undefine io.queue_mark;
  io.port      := 0;
  undefine io.port_mark;
  io.quiet_sync.first  := false;
  io.quiet_sync.second := false;

end;

rule "core reset released"
  reset.asserted & reset.held = RESET_EDGES
==>
begin
  reset.asserted := false;
  undefine reset.held;
  to_core[CORE_RELEASE] := FRESH;
  to_link[LINK_RELEASE] := FRESH;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "header credits conserved"
  controller.hdr_credits + link_headers(link) + buffered_headers() + freed_headers()
    + link.credit_hdr = LANES * DEPTH
  & hdr_ages = freed_headers();

invariant "io credits conserved"
  controller.io_credits + link_io_flits()
    + flit_gap(io_started(link.io_write_pointer), io_freed(io.read_pointer))
    + freed_flits() + link.credit_io = IO_FLITS
  & io_ages = freed_flits();

invariant "bank delivered count matches the marked headers in flight"
  !bank.ready
  | count_gap(link.steer_count, bank.delivered) = marked_headers() % COUNTS;

invariant "io delivered count matches the marked flits in flight"
  !io.running
  | count_gap(link.io_count, io.delivered) = marked_flits() % COUNTS;

liveness "drains with the full grant at the link controller"
  !DRAIN_CHECK
  | controller.hdr_credits = LANES * DEPTH
  & controller.io_credits = IO_FLITS
  & bank.ready & io.running & link.control = RUN;

cover "header credit leaves six link edges after its read"
  !HEADER_TRAFFIC
  | hdr_ages > 0 & hdr_age[0] = 5 & link.return_hdr > 0;

cover "io credit leaves five link edges after its read"
  !IO_TRAFFIC
  | io_ages > 0 & io_age[0] = 4 & link.return_io > 0;

cover "header discarded after a core reset"
  !HEADER_TRAFFIC
  | !bank.ready & reset.sync.second & !reset.asserted
    & exists l : Lane do bank.write_sync[l].second != bank.read_pointer[l] end;

cover "io word discarded after a core reset"
  !IO_TRAFFIC
  | !io.running & io.core_up & io.write_sync.second != io.read_pointer;

cover "core side ready with the link side quiet"
  bank.ready & io.running & link.control = QUIET;
