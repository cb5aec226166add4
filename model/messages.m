-- ----------------------------------------------------------------------------
-- messages.m : rx_steer ordering and credit message model
-- ----------------------------------------------------------------------------

const
  BANKS        : 2;
  HEADER_DEPTH : 2;
  CHUNK_DEPTH  : 2;
  FLIT_DEPTH   : 1;
  IN_FLIGHT    : 3;

  -- Count widths and lead limits. With an uncorrectable snapshot injected the
  -- window must also hold the lead, so 2-bit counts are run without injection.
  BANK_BITS    : 2;
  IO_BITS      : 2;
  LEAD_BANK    : 1;
  LEAD_IO      : 1;
  INJECT       : false;
  HELD_LEAD    : 0;
  REBASE       : true;

  -- A chunk may pass a message at the head of link order that waits for a
  -- credit. Without it a write whose chunk sits behind a credit-starved io
  -- flit or header can never complete.
  CHUNK_PASS   : true;

  -- The error release on "other head waits on this path" also requires the
  -- other path's output register to be empty. Without it a marked message
  -- latched there can be overtaken.
  OTHER_IDLE   : true;

type
  Bank   : 0..BANKS-1;
  Path   : 0..BANKS;
  Count  : 0..(1 << (BANK_BITS > IO_BITS ? BANK_BITS : IO_BITS)) - 1;
  Tag    : scalarset(IN_FLIGHT);
  Class  : enum { HEADERS, CHUNKS, FLITS };
  Kind   : enum { NOTHING, HEADER, DATA, FLIT };
  Credit : 0..HEADER_DEPTH;

  Header : record
    tag    : Tag;
    write  : boolean;
    marked : boolean;
    snap   : Count;
    bad    : boolean;
  end;

  Flit : record
    tag    : Tag;
    marked : boolean;
    snap   : array [Bank] of Count;
    bad    : boolean;
  end;

  BankSide : record
    header     : array [0..HEADER_DEPTH-1] of Header;
    headers    : 0..HEADER_DEPTH;
    chunk      : array [0..CHUNK_DEPTH-1] of Tag;
    chunks     : 0..CHUNK_DEPTH;
    latched    : boolean;
    dispatched : Count;
    delivered  : Count;
  end;

  IoSide : record
    flit       : array [0..FLIT_DEPTH-1] of Flit;
    flits      : 0..FLIT_DEPTH;
    latched    : boolean;
    dispatched : Count;
    delivered  : Count;
  end;

  Pending : record
    bank : Bank;
    tag  : Tag;
  end;

  Order : record
    path   : Path;
    marked : boolean;
    tag    : Tag;
  end;

var
  bank        : array [Bank] of BankSide;
  io          : IoSide;
  credit      : array [Class] of Credit;
  returning   : array [Class] of Credit;
  pending     : array [0..HEADER_DEPTH-1] of Pending;
  pendings    : 0..HEADER_DEPTH;
  next        : Kind;
  injected    : boolean;
  order       : array [0..IN_FLIGHT-1] of Order;
  orders      : 0..IN_FLIGHT;

-- ----------------------------------------------------------------------------
-- Window compares
-- ----------------------------------------------------------------------------

function window(p : Path) : Count;
begin
  return p = BANKS ? 1 << IO_BITS : 1 << BANK_BITS;
end;

-- Difference of two counts of path p, modulo the count width
function ahead(p : Path; a : Count; b : Count) : Count;
begin
  return (a + window(p) - b) % window(p);
end;

function ge(p : Path; a : Count; b : Count) : boolean;
begin
  return ahead(p, a, b) < window(p) / 2;
end;

-- a leads b by at least limit, read as a signed difference
function leads(p : Path; a : Count; b : Count; limit : Count) : boolean;
begin
  return ge(p, a, b) & ahead(p, a, b) >= limit;
end;

function bump(p : Path; c : Count; marked : boolean) : Count;
begin
  return marked ? (c + 1) % window(p) : c;
end;

function grant(c : Class) : Credit;
begin
  switch c
    case HEADERS : return HEADER_DEPTH;
    case CHUNKS  : return CHUNK_DEPTH;
    case FLITS   : return FLIT_DEPTH;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Heads seen from the other path
-- ----------------------------------------------------------------------------

-- The waiting head is the oldest entry not yet released to the output register.
function bank_head_index(b : Bank) : 0..HEADER_DEPTH;
begin
  return bank[b].latched ? 1 : 0;
end;

function bank_has_head(b : Bank) : boolean;
begin
  return bank[b].headers > bank_head_index(b);
end;

function io_has_head() : boolean;
begin
  return io.flits > (io.latched ? 1 : 0);
end;

function io_head_index() : 0..FLIT_DEPTH;
begin
  return io.latched ? 1 : 0;
end;

-- io head waits on bank b, so it is younger than bank b's head
function io_waits_on(b : Bank) : boolean;
begin
  return io_has_head()
       & !io.flit[io_head_index()].bad
       & !ge(b, bank[b].delivered, io.flit[io_head_index()].snap[b])
       & (!OTHER_IDLE | !io.latched);
end;

function bank_waits_on_io(b : Bank) : boolean;
begin
  return bank_has_head(b)
       & !bank[b].header[bank_head_index(b)].bad
       & !ge(BANKS, io.delivered, bank[b].header[bank_head_index(b)].snap)
       & (!OTHER_IDLE | !bank[b].latched);
end;

-- ----------------------------------------------------------------------------
-- Hold and lead stop
-- ----------------------------------------------------------------------------

function bank_hold_met(b : Bank) : boolean;
var
  h : Header;
begin
  h := bank[b].header[0];
  if h.bad then
    return ge(BANKS, io.delivered, h.snap) | io_waits_on(b);
  end;
  return ge(BANKS, io.delivered, h.snap);
end;

-- A head held on a captured count lets the other path deliver marked messages
-- only up to that count (HELD_LEAD 0), because messages behind the held head
-- can have snapshots as old as the lead allows.
function bank_stopped(b : Bank) : boolean;
var
  f : Flit;
begin
  if !io_has_head() then
    return false;
  end;
  f := io.flit[io_head_index()];
  return f.bad ? leads(b, bank[b].delivered, f.snap[b], HELD_LEAD)
               : leads(b, bank[b].delivered, f.snap[b], LEAD_BANK);
end;

function io_hold_met() : boolean;
var
  f : Flit;
begin
  f := io.flit[0];
  for b : Bank do
    if f.bad then
      if !(ge(b, bank[b].delivered, f.snap[b]) | bank_waits_on_io(b)) then
        return false;
      end;
    elsif !ge(b, bank[b].delivered, f.snap[b]) then
      return false;
    end;
  end;
  return true;
end;

function io_stopped() : boolean;
var
  h : Header;
begin
  for b : Bank do
    if bank_has_head(b) then
      h := bank[b].header[bank_head_index(b)];
      if h.bad ? leads(BANKS, io.delivered, h.snap, HELD_LEAD)
               : leads(BANKS, io.delivered, h.snap, LEAD_IO) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Link order record
-- ----------------------------------------------------------------------------

function tag_free(t : Tag) : boolean;
begin
  return forall i : 0..IN_FLIGHT-1 do i >= orders | order[i].tag != t end;
end;

procedure order_add(p : Path; marked : boolean; t : Tag);
begin
  if orders = IN_FLIGHT then
    error "more messages in flight than credits allow";
  end;
  order[orders].path   := p;
  order[orders].marked := marked;
  order[orders].tag    := t;
  orders := orders + 1;
end;

-- Remove the oldest message of path p and check that it is the one delivered
-- and that no earlier marked message of the other path is still undelivered.
procedure order_remove(p : Path; t : Tag);
var
  found : boolean;
  at    : 0..IN_FLIGHT-1;
begin
  found := false;
  for i : 0..IN_FLIGHT-1 do
    if !found & i < orders then
      if order[i].path = p then
        found := true;
        at := i;
      elsif order[i].marked & ((order[i].path = BANKS) != (p = BANKS)) then
        error "delivered ahead of an earlier marked message of the other path";
      end;
    end;
  end;
  if !found then
    error "delivered a message that was never sent";
  end;
  if order[at].tag != t then
    error "path delivered out of link order";
  end;
  for i : 0..IN_FLIGHT-2 do
    if i >= at & i + 1 < orders then
      order[i] := order[i + 1];
    end;
  end;
  orders := orders - 1;
  undefine order[orders];
end;

-- ----------------------------------------------------------------------------
-- Steering
-- ----------------------------------------------------------------------------

procedure dispatch_header(b : Bank; write : boolean; marked : boolean; t : Tag);
var
  n : 0..HEADER_DEPTH;
begin
  n := bank[b].headers;
  if n = HEADER_DEPTH then
    error "header written to a full bank";
  end;
  bank[b].header[n].tag    := t;
  bank[b].header[n].write  := write;
  bank[b].header[n].marked := marked;
  bank[b].header[n].snap   := io.dispatched;
  bank[b].header[n].bad    := false;
  bank[b].headers := n + 1;
  bank[b].dispatched := bump(b, bank[b].dispatched, marked);
  order_add(b, marked, t);

  if write then
    if pendings = HEADER_DEPTH then
      error "more writes awaiting chunks than header credits";
    end;
    pending[pendings].bank := b;
    pending[pendings].tag  := t;
    pendings := pendings + 1;
  end;
end;

procedure dispatch_chunk();
var
  b       : Bank;
  waiting : 0..HEADER_DEPTH;
begin
  b := pending[0].bank;

  waiting := 0;
  for i : 0..HEADER_DEPTH-1 do
    if i < bank[b].headers then
      if bank[b].header[i].write then
        waiting := waiting + 1;
      end;
    end;
  end;
  if bank[b].chunks >= waiting then
    error "chunk arrived for no waiting write header";
  end;
  if bank[b].chunks = CHUNK_DEPTH then
    error "chunk written to a full bank";
  end;

  bank[b].chunk[bank[b].chunks] := pending[0].tag;
  bank[b].chunks := bank[b].chunks + 1;

  for i : 0..HEADER_DEPTH-2 do
    if i + 1 < pendings then
      pending[i] := pending[i + 1];
    end;
  end;
  pendings := pendings - 1;
  undefine pending[pendings];
end;

procedure dispatch_flit(marked : boolean; t : Tag);
begin
  if io.flits = FLIT_DEPTH then
    error "io flit written to a full io buffer";
  end;
  io.flit[io.flits].tag    := t;
  io.flit[io.flits].marked := marked;
  for b : Bank do
    io.flit[io.flits].snap[b] := bank[b].dispatched;
  end;
  io.flit[io.flits].bad := false;
  io.flits := io.flits + 1;
  io.dispatched := bump(BANKS, io.dispatched, marked);
  order_add(BANKS, marked, t);
end;

procedure take_credit(c : Class);
begin
  if credit[c] = 0 then
    error "message sent without a credit";
  end;
  credit[c] := credit[c] - 1;
end;

procedure free_entry(c : Class);
begin
  if returning[c] = grant(c) then
    error "more credits returning than granted";
  end;
  returning[c] := returning[c] + 1;
end;

-- Every compare is a modulo difference, so shifting all counts of one path by
-- the same amount changes no decision. After each marked delivery the path's
-- counts are shifted to keep its delivered count at zero, which removes states
-- that differ only in that offset. The counts still wrap.
procedure rebase(p : Path);
begin
  if p = BANKS then
    io.delivered  := ahead(p, io.delivered, 1);
    io.dispatched := ahead(p, io.dispatched, 1);
    for b : Bank do
      for i : 0..HEADER_DEPTH-1 do
        if i < bank[b].headers then
          bank[b].header[i].snap := ahead(p, bank[b].header[i].snap, 1);
        end;
      end;
    end;
  else
    bank[p].delivered  := ahead(p, bank[p].delivered, 1);
    bank[p].dispatched := ahead(p, bank[p].dispatched, 1);
    for i : 0..FLIT_DEPTH-1 do
      if i < io.flits then
        io.flit[i].snap[p] := ahead(p, io.flit[i].snap[p], 1);
      end;
    end;
  end;
end;


-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine bank;
  for b : Bank do
    bank[b].headers    := 0;
    bank[b].chunks     := 0;
    bank[b].latched    := false;
    bank[b].dispatched := 0;
    bank[b].delivered  := 0;
  end;
  undefine io;
  io.flits      := 0;
  io.latched    := false;
  io.dispatched := 0;
  io.delivered  := 0;
  for c : Class do
    credit[c]    := grant(c);
    returning[c] := 0;
  end;
  undefine pending;
  pendings := 0;
  next := NOTHING;
  injected := false;
  undefine order;
  orders := 0;
end;

-- ----------------------------------------------------------------------------
-- Link controller
-- ----------------------------------------------------------------------------

-- The next message in link order lacks a credit, so the link waits on it.
-- Its content is chosen when it is sent, because nothing sees it before then.
rule "link waits for a header credit"
  next = NOTHING & credit[HEADERS] = 0
==>
begin
  next := HEADER;
end;

rule "link waits for an io credit"
  next = NOTHING & credit[FLITS] = 0
==>
begin
  next := FLIT;
end;

rule "link waits for a chunk credit"
  next = NOTHING & pendings > 0 & credit[CHUNKS] = 0
==>
begin
  next := DATA;
end;

ruleset b : Bank; write : boolean; marked : boolean; t : Tag do
  rule "send header"
    credit[HEADERS] > 0
    & tag_free(t)
    & (next = NOTHING | next = HEADER)
  ==>
  begin
    take_credit(HEADERS);
    dispatch_header(b, write, marked, t);
    next := NOTHING;
  end;
endruleset;

rule "send chunk"
  pendings > 0
  & credit[CHUNKS] > 0
  & (next = NOTHING | next = DATA | CHUNK_PASS)
==>
begin
  take_credit(CHUNKS);
  dispatch_chunk();
  if next = DATA then
    next := NOTHING;
  end;
end;

ruleset marked : boolean; t : Tag do
  rule "send io flit"
    credit[FLITS] > 0
    & tag_free(t)
    & (next = NOTHING | next = FLIT)
  ==>
  begin
    take_credit(FLITS);
    dispatch_flit(marked, t);
    next := NOTHING;
  end;
endruleset;

-- Two banks written in one link cycle
ruleset first : Bank; write : boolean; marked : boolean; t : Tag do
  rule "send chunk and header to two banks"
    pendings > 0
    & pending[0].bank != first
    & credit[CHUNKS] > 0
    & credit[HEADERS] > 0
    & tag_free(t)
    & next = NOTHING
  ==>
  begin
    take_credit(CHUNKS);
    take_credit(HEADERS);
    dispatch_chunk();
    dispatch_header(first, write, marked, t);
  end;
endruleset;

ruleset write : boolean; marked : boolean; other_write : boolean;
        other_marked : boolean; t : Tag; u : Tag do
  rule "send two headers to two banks"
    t != u
    & credit[HEADERS] >= 2
    & tag_free(t)
    & tag_free(u)
    & next = NOTHING
  ==>
  begin
    take_credit(HEADERS);
    take_credit(HEADERS);
    dispatch_header(0, write, marked, t);
    dispatch_header(1, other_write, other_marked, u);
  end;
endruleset;

ruleset c : Class do
  rule "credit reaches link"
    returning[c] > 0
  ==>
  begin
    returning[c] := returning[c] - 1;
    if credit[c] = grant(c) then
      error "credit returned beyond the grant";
    end;
    credit[c] := credit[c] + 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Bank read side
-- ----------------------------------------------------------------------------

ruleset b : Bank do
  rule "bank releases head"
    !bank[b].latched
    & bank[b].headers > 0
    & (!bank[b].header[0].write | bank[b].chunks > 0)
    & bank_hold_met(b)
    & (!bank[b].header[0].marked | !bank_stopped(b))
  ==>
  begin
    if bank[b].header[0].write & bank[b].chunk[0] != bank[b].header[0].tag then
      error "chunk paired with the wrong header";
    end;
    bank[b].latched := true;
  end;

  rule "channel accepts"
    bank[b].latched
  ==>
  var
    h : Header;
  begin
    h := bank[b].header[0];
    order_remove(b, h.tag);
    bank[b].delivered := bump(b, bank[b].delivered, h.marked);
    if h.marked & REBASE then
      rebase(b);
    end;

    for i : 0..HEADER_DEPTH-2 do
      if i + 1 < bank[b].headers then
        bank[b].header[i] := bank[b].header[i + 1];
      end;
    end;
    bank[b].headers := bank[b].headers - 1;
    undefine bank[b].header[bank[b].headers];
    free_entry(HEADERS);

    if h.write then
      for i : 0..CHUNK_DEPTH-2 do
        if i + 1 < bank[b].chunks then
          bank[b].chunk[i] := bank[b].chunk[i + 1];
        end;
      end;
      bank[b].chunks := bank[b].chunks - 1;
      undefine bank[b].chunk[bank[b].chunks];
      free_entry(CHUNKS);
    end;
    bank[b].latched := false;
  end;

  -- Double-bit error in the waiting head's snapshot. The read side captures
  -- the io dispatched count in its place.
  rule "bank head snapshot uncorrectable"
    INJECT & !injected & bank_has_head(b)
  ==>
  begin
    bank[b].header[bank_head_index(b)].bad  := true;
    bank[b].header[bank_head_index(b)].snap := io.dispatched;
    injected := true;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- io read side
-- ----------------------------------------------------------------------------

rule "io releases head"
  !io.latched
  & io.flits > 0
  & io_hold_met()
  & (!io.flit[0].marked | !io_stopped())
==>
begin
  io.latched := true;
end;

rule "io port accepts"
  io.latched
==>
var
  f : Flit;
begin
  f := io.flit[0];
  order_remove(BANKS, f.tag);
  io.delivered := bump(BANKS, io.delivered, f.marked);
  if f.marked & REBASE then
    rebase(BANKS);
  end;
  for i : 0..FLIT_DEPTH-1 do
    if i + 1 < io.flits then
      io.flit[i] := io.flit[i + 1];
    end;
  end;
  io.flits := io.flits - 1;
  undefine io.flit[io.flits];
  free_entry(FLITS);
  io.latched := false;
end;

rule "io head snapshot uncorrectable"
  INJECT & !injected & io_has_head()
==>
var
  i : 0..FLIT_DEPTH;
begin
  i := io.latched ? 1 : 0;
  io.flit[i].bad := true;
  for b : Bank do
    io.flit[i].snap[b] := bank[b].dispatched;
  end;
  injected := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function buffered(c : Class) : 0..BANKS * HEADER_DEPTH;
var
  n : 0..BANKS * HEADER_DEPTH;
begin
  n := 0;
  for b : Bank do
    switch c
      case HEADERS : n := n + bank[b].headers;
      case CHUNKS  : n := n + bank[b].chunks;
    endswitch;
  end;
  if c = FLITS then
    n := io.flits;
  end;
  return n;
end;

function marked_in_flight(p : Path) : 0..IN_FLIGHT;
var
  n : 0..IN_FLIGHT;
begin
  n := 0;
  for i : 0..IN_FLIGHT-1 do
    if i < orders then
      if order[i].path = p & order[i].marked then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Places that hold the message or write with tag t
function holders(t : Tag) : 0..IN_FLIGHT;
var
  n : 0..IN_FLIGHT;
begin
  n := 0;
  for b : Bank do
    for i : 0..HEADER_DEPTH-1 do
      if i < bank[b].headers then
        if bank[b].header[i].tag = t then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i : 0..FLIT_DEPTH-1 do
    if i < io.flits then
      if io.flit[i].tag = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function chunk_holders(t : Tag) : 0..IN_FLIGHT;
var
  n : 0..IN_FLIGHT;
begin
  n := 0;
  for b : Bank do
    for i : 0..CHUNK_DEPTH-1 do
      if i < bank[b].chunks then
        if bank[b].chunk[i] = t then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i : 0..HEADER_DEPTH-1 do
    if i < pendings then
      if pending[i].tag = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function is_write(t : Tag) : boolean;
begin
  return exists b : Bank do
    exists i : 0..HEADER_DEPTH-1 do
      i < bank[b].headers & bank[b].header[i].tag = t & bank[b].header[i].write
    end
  end;
end;

invariant "credits conserved"
  forall c : Class do
    credit[c] + returning[c] + buffered(c) = grant(c)
  end;

invariant "drained link holds the grant"
  buffered(HEADERS) + buffered(CHUNKS) + buffered(FLITS) != 0
  | exists c : Class do returning[c] != 0 end
  | forall c : Class do credit[c] = grant(c) end;

invariant "each message held in exactly one place"
  forall i : 0..IN_FLIGHT-1 do
    i >= orders
    | (holders(order[i].tag) = 1
       & chunk_holders(order[i].tag) = (is_write(order[i].tag) ? 1 : 0))
  end;

invariant "dispatched less delivered counts the marked messages in flight"
  forall b : Bank do
    ahead(b, bank[b].dispatched, bank[b].delivered) = marked_in_flight(b)
  end
  & ahead(BANKS, io.dispatched, io.delivered) = marked_in_flight(BANKS);

invariant "output register holds a message"
  (forall b : Bank do !bank[b].latched | bank[b].headers > 0 end)
  & (!io.latched | io.flits > 0);

liveness "everything drains"
  pendings = 0
  & io.flits = 0
  & forall b : Bank do bank[b].headers = 0 end;
