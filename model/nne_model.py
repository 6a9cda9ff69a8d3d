"""Bit-exact, cycle-level reference model of Lualaba-NNE."""

TILES = 8
SAMPLES = 32
WINDOW = 10
SYMBOLS = 4
CANDIDATES = 4
CONFIG_WORDS = 16
SRAM_WORDS = 256
WEIGHT_BASE = 192
LOAD_READS = 40
LOAD_COMMIT_COUNT = 43
PROFILES = 6

LOAD_ADDRESS = 0x1000
STATUS_ADDRESS = 0x1004
ID_ADDRESS = 0x1008
UNMAPPED_BASE = 0x100C

OKAY = 0
SLVERR = 2
DECERR = 3

WORD_MASK = (1 << 64) - 1

# slave states
IDLE, WRITE, READ, WWAIT, RWAIT, BRESP, RRESP = range(7)

# engine states
ENGINE_IDLE, ENGINE_MERGE, ENGINE_ACK = range(3)

OUTPUT_PORTS = [
    ("m_axis_dec_tdata", 64),
    ("m_axis_dec_tvalid", 1),
    ("s_axil_awready", 1),
    ("s_axil_wready", 1),
    ("s_axil_bresp", 2),
    ("s_axil_bvalid", 1),
    ("s_axil_arready", 1),
    ("s_axil_rdata", 32),
    ("s_axil_rresp", 2),
    ("s_axil_rvalid", 1),
    ("cfg_clk_out", 1),
    ("scan_out", 18),
]

INPUT_DEFAULTS = {
    "rst_n": 0,
    "cfg_rst_n": 0,
    "s_axis_smp_tdata": 0,
    "s_axis_smp_tvalid": 0,
    "s_axil_awaddr": 0,
    "s_axil_awprot": 0,
    "s_axil_awvalid": 0,
    "s_axil_wdata": 0,
    "s_axil_wstrb": 0,
    "s_axil_wvalid": 0,
    "s_axil_bready": 0,
    "s_axil_araddr": 0,
    "s_axil_arprot": 0,
    "s_axil_arvalid": 0,
    "s_axil_rready": 0,
    "test_mode": 0,
    "scan_en": 0,
    "scan_in": 0,
    # a reset input marked late changes 10 ps before the next clk edge, after the outputs are compared
    "rst_n_late": 0,
    "cfg_rst_n_late": 0,
}


# three-valued logic, None is unknown

def logic_and(*values):
    if any(v == 0 for v in values):
        return 0
    if any(v is None for v in values):
        return None
    return 1


def logic_or(*values):
    if any(v == 1 for v in values):
        return 1
    if any(v is None for v in values):
        return None
    return 0


def logic_not(value):
    return None if value is None else 1 - value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, width):
    """Signed field of a (value, known) word, or None when any bit is unknown."""
    value, known = word
    mask = ((1 << width) - 1) << low
    if known & mask != mask:
        return None
    return to_signed(value >> low, width)


def sample_list(tdata):
    return [to_signed(tdata >> (8 * n), 8) for n in range(SAMPLES)]


# Network of one tile, after the multi-symbol output network of "Area-Efficient Hardware
# Parallelization of Neural Network CD Equalizers for 4x200 Gb/s PAM4 CWDM4 Systems",
# section "Multi-Symbol Output Neural Network Non-Linear Equalizer": one hidden layer with
# hard-tanh activations predicts four consecutive symbols from a shared window. As in its
# section "Experimental Setup", quantization is uniform and the adders keep every carry.

def hidden_sums(window, weights):
    return [sum(w * x for w, x in zip(row, window)) for row in weights]


def activations(sums, partial):
    result = []
    for d in range(CANDIDATES):
        row = []
        for j, s in enumerate(sums):
            a = (s + partial[j][d] + 64) >> 7
            row.append(-32 if a < -32 else 31 if a > 31 else a)
        result.append(row)
    return result


def output_sums(acts, output):
    weights, bias = output
    return [[bias[k] + sum(v * a for v, a in zip(weights[k], row)) for k in range(SYMBOLS)]
            for row in acts]


def slicer(sums, thresholds):
    t0, t1, t2 = thresholds
    return [[(y >= t0) + (y >= t1) + (y >= t2) for y in row] for row in sums]


# Coefficient groups. As in the paper's section "Multi-task Learning", one weight set
# serves every profile, while partial sums, biases and thresholds follow the profile.

def decode_weights(staging, hidden):
    rows = []
    for j in range(hidden):
        row = tuple(field(staging[j], 6 * i, 6) for i in range(WINDOW))
        if None in row:
            return None
        rows.append(row)
    return tuple(rows)


def decode_partial(staging, hidden):
    rows = []
    for j in range(hidden):
        row = tuple(field(staging[8 + j], 16 * d, 16) for d in range(CANDIDATES))
        if None in row:
            return None
        rows.append(row)
    return tuple(rows)


def decode_output(staging, hidden):
    weights = []
    for k in range(SYMBOLS):
        row = tuple(field(staging[4 + k], 6 * j, 6) for j in range(hidden))
        if None in row:
            return None
        weights.append(row)
    bias = tuple(field(staging[12], 16 * k, 16) for k in range(SYMBOLS))
    if None in bias:
        return None
    return tuple(weights), bias


def decode_thresholds(staging, hidden):
    values = tuple(field(staging[13], 16 * n, 16) for n in range(3))
    return None if None in values else values


DECODERS = {2: decode_weights, 3: decode_partial, 4: decode_output, 5: decode_thresholds}

UNKNOWN_WORD = (0, 0)


class Stage:
    __slots__ = ("valid", "data", "tag")

    def __init__(self, valid=None, data=None, tag=None):
        self.valid = valid
        self.data = data
        self.tag = tag


class Tile:
    """Port registers, staging and active coefficients, and stages R1 to R6 of one tile."""

    def __init__(self, hidden):
        self.hidden = hidden
        self.staging = [UNKNOWN_WORD] * CONFIG_WORDS
        self.active = {stage: None for stage in DECODERS}
        self.stages = [Stage() for _ in range(7)]
        self.tokens = [None] * 6
        self.reset = None
        self.write = None
        self.address = 0
        self.data = UNKNOWN_WORD

    def copy(self, stage):
        self.active[stage] = DECODERS[stage](self.staging, self.hidden)

    def edge(self, window, window_valid, tag, commit, cfg_write, cfg_address, cfg_data,
             tile_reset, core_reset):
        reset = self.reset
        tokens = self.tokens

        # stages first, from the active coefficients before the edge
        self.pipeline(window, window_valid, tag, core_reset)

        # token and copies, from the staging registers before the edge
        if reset == 1:
            # a reset completes a commit that has entered the tile
            first = 0 if commit == 1 else None
            unknown = commit is None
            for k in range(1, 5):
                if tokens[k] is None:
                    unknown = True
                elif tokens[k] == 1 and (first is None or k < first):
                    first = k
            if unknown:
                for stage in DECODERS:
                    self.active[stage] = None
            elif first is not None:
                for stage in range(max(first + 1, 2), 6):
                    self.copy(stage)
            self.tokens = [0] * 6
        elif reset == 0:
            for stage in DECODERS:
                if tokens[stage - 1] is None:
                    self.active[stage] = None
                elif tokens[stage - 1] == 1:
                    self.copy(stage)
            self.tokens = [0, commit] + tokens[1:5]
        else:
            if any(token != 0 for token in tokens[1:5]) or commit != 0:
                for stage in DECODERS:
                    self.active[stage] = None
            self.tokens = [None] * 6

        # staging write registered one edge earlier
        if self.write == 1:
            self.staging[self.address] = self.data
        elif self.write is None:
            self.staging = [UNKNOWN_WORD] * CONFIG_WORDS

        # port registers
        if reset == 1:
            self.write = 0
        elif reset is None or cfg_write is None:
            self.write = None
        else:
            self.write = cfg_write
            self.address = cfg_address
            self.data = cfg_data

        self.reset = tile_reset

    def pipeline(self, window, window_valid, tag, core_reset):
        if core_reset != 0:
            valid = None if core_reset is None else 0
            self.stages = [Stage(valid) for _ in range(7)]
            return
        r = self.stages
        self.stages = [
            None,
            Stage(window_valid, window, tag) if window_valid != 0 else Stage(0),
            Stage(r[1].valid, r[1].data, r[1].tag) if r[1].valid != 0 else Stage(0),
            self.advance(r[2], 2, hidden_sums),
            self.advance(r[3], 3, activations),
            self.advance(r[4], 4, output_sums),
            self.advance(r[5], 5, slicer),
        ]

    def advance(self, stage, group, function):
        if stage.valid == 0:
            return Stage(0)
        coefficients = self.active[group]
        if stage.data is None or coefficients is None:
            return Stage(stage.valid, None, stage.tag)
        return Stage(stage.valid, function(stage.data, coefficients), stage.tag)


class Sram:
    def __init__(self):
        self.words = [UNKNOWN_WORD] * SRAM_WORDS
        self.read_data = UNKNOWN_WORD
        self.unwritten_reads = []

    def read(self, address, for_write=False):
        self.read_data = self.words[address]
        if self.read_data[1] != WORD_MASK and not for_write:
            self.unwritten_reads.append(address)


SLAVE_FIELDS = ("state", "awready", "wready", "bvalid", "bresp", "arready", "rvalid", "rresp",
                "rdata", "request", "request_write", "request_sram", "request_word",
                "request_half", "request_data", "load_start", "start_profile")


class Model:
    def __init__(self, hidden=3):
        assert hidden in (2, 3, 4)
        self.hidden = hidden
        self.cycle_count = 0
        self.inputs = dict(INPUT_DEFAULTS)

        # reset synchronizers, their delay flops and the divider
        self.core_sync = [None, None]
        self.core_delay = None
        self.core_reset = None
        self.tile_reset = None
        self.cfg_sync = [None, None]
        self.cfg_delay = None
        self.cfg_reset_q = None
        self.cfg_reset_q_delay = None
        self.port_sync = [None, None]
        self.div = None
        self.cfg_edge = None

        # status fields
        self.configured = None
        self.profile = None

        # ingress
        self.current = Stage()
        self.last_word = None

        # feedback
        self.bank = Stage()
        self.choice = Stage()
        self.out_valid = None
        self.out_data = 0
        self.out_unknown = (1 << 64) - 1
        self.prev = None

        self.tiles = [Tile(hidden) for _ in range(TILES)]
        self.srams = [Sram(), Sram()]

        # loader
        self.busy = None
        self.count = 0
        self.load_profile = 0
        self.load_write = None
        self.load_step = 0
        self.load_data = [UNKNOWN_WORD, UNKNOWN_WORD]
        self.commit = None

        # SRAM engine
        self.engine = None
        self.engine_half = (0, 0xFFFFFFFF)

        # AXI4-Lite slave
        self.state = None
        self.awready = None
        self.wready = None
        self.bvalid = None
        self.bresp = None
        self.arready = None
        self.rvalid = None
        self.rresp = None
        self.rdata = None
        self.request = None
        self.request_write = 0
        self.request_sram = 0
        self.request_word = 0
        self.request_half = 0
        self.request_data = 0
        self.load_start = None
        self.start_profile = 0

        # events of the last edge
        self.taken_tag = None
        self.output_tag = None
        self.load_started = False

    @property
    def cfg_reset(self):
        return logic_or(self.cfg_reset_q, self.cfg_reset_q_delay)

    @property
    def hold(self):
        return logic_and(self.core_reset, self.cfg_reset_q)

    @property
    def cfg_sync_n(self):
        return self.cfg_sync[1]

    @property
    def port_enable(self):
        return self.port_sync[1]

    def status(self):
        if None in (self.busy, self.configured, self.profile):
            return None
        return self.busy | self.configured << 1 | self.profile << 4

    # one clk cycle

    def cycle(self, inputs, tag=None):
        """Applies one cycle's inputs, returns that cycle's outputs and takes the next clk edge.

        Outputs map each port to (value, unknown bits)."""
        previous = self.inputs
        now = dict(INPUT_DEFAULTS)
        now.update(inputs)
        self.inputs = now

        rst_n = previous["rst_n"] if now["rst_n_late"] else now["rst_n"]
        cfg_rst_n = previous["cfg_rst_n"] if now["cfg_rst_n_late"] else now["cfg_rst_n"]
        self.async_clear(rst_n, cfg_rst_n)
        outputs = self.outputs()
        self.async_clear(now["rst_n"], now["cfg_rst_n"])

        self.edge(now, tag)
        self.cycle_count += 1
        return outputs

    def async_clear(self, rst_n, cfg_rst_n):
        if not rst_n:
            self.core_sync = [0, 0]
        if not cfg_rst_n:
            self.cfg_sync = [0, 0]
            self.port_sync = [0, 0]

    def outputs(self):
        if self.cycle_count == 0:
            # power-up: nothing has met a clock edge yet
            return {name: (0, (1 << width) - 1) for name, width in OUTPUT_PORTS}

        def bit(value):
            return (0, 1) if value is None else (value, 0)

        def bits(value, width):
            return (0, (1 << width) - 1) if value is None else (value, 0)

        mask = self.port_enable
        result = {
            "m_axis_dec_tdata": (self.out_data & ~self.out_unknown, self.out_unknown),
            "m_axis_dec_tvalid": bit(self.out_valid),
            "s_axil_awready": bit(logic_and(self.awready, mask)),
            "s_axil_wready": bit(logic_and(self.wready, mask)),
            "s_axil_bresp": bits(self.bresp, 2),
            "s_axil_bvalid": bit(logic_and(self.bvalid, mask)),
            "s_axil_arready": bit(logic_and(self.arready, mask)),
            "s_axil_rdata": self.rdata if self.rdata is not None else (0, (1 << 32) - 1),
            "s_axil_rresp": bits(self.rresp, 2),
            "s_axil_rvalid": bit(logic_and(self.rvalid, mask)),
            # a pulse in the first half of a clk cycle, or clk itself in test mode
            "cfg_clk_out": (0, 0),
            # tied low in the RTL, but the last flop of a chain once the chains are stitched
            "scan_out": (0, (1 << 18) - 1),
        }
        return result

    def edge(self, inputs, tag):
        core_reset = self.core_reset
        cfg_reset = self.cfg_reset
        hold = self.hold
        if inputs["test_mode"]:
            # cfg_clk is clk then, and what the slave does is not specified
            cfg_edge = None
        elif hold == 1:
            cfg_edge = 0
        elif hold is None or self.div is None:
            cfg_edge = None
        else:
            cfg_edge = 1 - self.div
        self.cfg_edge = cfg_edge

        slave = {name: getattr(self, name) for name in SLAVE_FIELDS}
        self.slave_edge(inputs, cfg_edge, cfg_reset, core_reset)
        self.port_edge(inputs, cfg_edge)
        self.core_edge(inputs, tag, core_reset, cfg_reset, slave)
        self.clock_reset_edge(inputs, hold)

    def port_edge(self, inputs, cfg_edge):
        """Synchronizer of cfg_rst_n on cfg_clk, whose output masks the ready and valid outputs."""
        if not inputs["cfg_rst_n"]:
            self.port_sync = [0, 0]
        elif cfg_edge is None:
            first, second = self.port_sync
            self.port_sync = [1 if first == 1 else None, first if first == second else None]
        elif cfg_edge == 1:
            self.port_sync = [1, self.port_sync[0]]

    def clock_reset_edge(self, inputs, hold):
        if hold == 1:
            self.configured = 0
            self.profile = 0
            self.div = 0
        elif hold is None:
            self.configured = None
            self.profile = None
            self.div = None
        elif self.div is not None:
            self.div = 1 - self.div

        self.tile_reset = self.core_reset
        self.core_reset = self.core_delay
        self.core_delay = logic_not(self.core_sync[1])
        self.cfg_reset_q_delay = self.cfg_reset_q
        self.cfg_reset_q = self.cfg_delay
        self.cfg_delay = logic_not(self.cfg_sync[1])
        self.core_sync = [1, self.core_sync[0]] if inputs["rst_n"] else [0, 0]
        self.cfg_sync = [1, self.cfg_sync[0]] if inputs["cfg_rst_n"] else [0, 0]

    # core domain

    def core_edge(self, inputs, tag, core_reset, cfg_reset, slave):
        self.taken_tag = None
        self.output_tag = None
        self.load_started = False
        current = self.current
        bank = self.bank
        choice = self.choice
        busy = self.busy
        commit = self.commit
        read_data = [sram.read_data for sram in self.srams]
        last = [tile.stages[6] for tile in self.tiles]

        for t, tile in enumerate(self.tiles):
            window = None
            if current.valid != 0 and current.data is not None:
                window = current.data[26 + 4 * t:36 + 4 * t]
            half, q = divmod(t, 4)
            write, address = self.tile_write(q)
            tile.edge(window, current.valid, current.tag, commit, write, address,
                      self.load_data[half], self.tile_reset, core_reset)

        if core_reset is None:
            self.unknown_core()
            return
        if core_reset == 1:
            self.reset_core()
            return

        # output register and prev, from the choice register
        if choice.valid is None:
            self.out_valid = None
            self.out_unknown = (1 << 64) - 1
            self.prev = None
        elif choice.valid == 1:
            self.resolve(choice.data)
            self.out_valid = 1
            self.output_tag = choice.tag
        else:
            self.out_valid = 0

        # choice register, the bank's candidates one edge later
        self.choice = bank

        # candidate bank
        if any(stage.valid is None for stage in last):
            self.bank = Stage(None)
        elif last[0].valid == 1:
            self.bank = Stage(1, [stage.data for stage in last], last[0].tag)
        else:
            self.bank = Stage(0)

        # input register, with the previous valid word as history
        taken = logic_and(inputs["s_axis_smp_tvalid"], self.configured)
        if taken == 1:
            word = sample_list(inputs["s_axis_smp_tdata"])
            data = None if self.last_word is None else self.last_word + word
            self.current = Stage(1, data, tag)
            self.last_word = word
            self.taken_tag = tag
        elif taken == 0:
            self.current = Stage(0)
        else:
            self.current = Stage(None)
            self.last_word = None

        self.loader_edge(cfg_reset, slave, busy, read_data)
        self.engine_edge(cfg_reset, slave, busy, read_data)

    def tile_write(self, q):
        if self.load_write is None:
            return None, 0
        if not self.load_write:
            return 0, 0
        step = self.load_step
        if step < 8:
            return 1, step
        if (step - 8) // 8 == q:
            return 1, 8 + (step - 8) % 8
        return 0, 0

    def reset_core(self):
        self.current = Stage(0)
        self.last_word = [0] * SAMPLES
        self.bank = Stage(0)
        self.choice = Stage(0)
        self.out_valid = 0
        self.prev = 0
        self.busy = 0
        self.count = 0
        self.load_write = 0
        self.commit = 0
        self.engine = ENGINE_IDLE

    def unknown_core(self):
        self.current = Stage(None)
        self.last_word = None
        self.bank = Stage(None)
        self.choice = Stage(None)
        self.out_valid = None
        self.prev = None
        self.busy = None
        self.load_write = None
        self.commit = None
        self.engine = None

    def resolve(self, candidates):
        """Decision feedback: d[0] = prev, d[t+1] = c_t[d[t]][3], prev' = c_7[d[7]][3]."""
        decision = self.prev
        value = self.out_data
        unknown = 0
        for t in range(TILES):
            shift = 8 * t
            cand = candidates[t]
            if decision is None or cand is None:
                unknown |= 0xFF << shift
                decision = None
                continue
            symbols = cand[decision]
            value &= ~(0xFF << shift)
            for k in range(SYMBOLS):
                value |= symbols[k] << (shift + 2 * k)
            decision = symbols[3]
        self.out_data = value
        self.out_unknown = unknown
        self.prev = decision

    def loader_edge(self, cfg_reset, slave, busy, read_data):
        count = self.count

        # loader register, with the data of the read one edge earlier
        if busy == 1 and 1 <= count <= LOAD_READS:
            self.load_write = 1
            self.load_step = count - 1
            self.load_data = list(read_data)
        else:
            self.load_write = None if busy is None else 0

        self.commit = None if busy is None else 0
        if busy is None:
            return
        if busy == 1:
            if count < LOAD_READS:
                if count < 8:
                    address = WEIGHT_BASE + count
                else:
                    address = 32 * self.load_profile + count - 8
                for sram in self.srams:
                    sram.read(address)
            if count == LOAD_COMMIT_COUNT:
                self.busy = 0
                self.commit = 1
                self.configured = 1
                self.profile = self.load_profile
            else:
                self.count = count + 1
            return

        start = logic_and(slave["load_start"], logic_not(cfg_reset))
        if start is None:
            self.busy = None
        elif start == 1:
            self.busy = 1
            self.count = 0
            self.load_profile = slave["start_profile"]
            self.load_started = True

    def engine_edge(self, cfg_reset, slave, busy, read_data):
        state = self.engine
        request = slave["request"]
        if state is None:
            return
        if state == ENGINE_IDLE:
            go = logic_and(request, logic_not(busy), logic_not(cfg_reset))
            if go is None:
                self.engine = None
            elif go == 1:
                self.srams[slave["request_sram"]].read(slave["request_word"], slave["request_write"])
                self.engine = ENGINE_MERGE
        elif state == ENGINE_MERGE:
            sram = self.srams[slave["request_sram"]]
            value, known = read_data[slave["request_sram"]]
            shift = 32 * slave["request_half"]
            half = 0xFFFFFFFF << shift
            half_known = (known >> shift) & 0xFFFFFFFF
            self.engine_half = ((value >> shift) & half_known, ~half_known & 0xFFFFFFFF)
            if slave["request_write"]:
                word = slave["request_word"]
                if request == 1:
                    merged = (value & ~half) | (slave["request_data"] << shift)
                    sram.words[word] = (merged & WORD_MASK, known | half)
                elif request is None:
                    sram.words[word] = UNKNOWN_WORD
            self.engine = ENGINE_ACK
        elif request is None:
            self.engine = None
        elif request == 0:
            self.engine = ENGINE_IDLE

    # AXI4-Lite slave, acting at cfg edges

    def slave_unknown(self):
        for name in ("state", "awready", "wready", "bvalid", "bresp", "arready", "rvalid",
                     "rresp", "rdata", "request", "load_start"):
            setattr(self, name, None)

    def slave_edge(self, inputs, cfg_edge, cfg_reset, core_reset):
        if cfg_edge == 0:
            return
        if cfg_edge is None or cfg_reset is None:
            self.slave_unknown()
            return
        if cfg_reset == 1:
            self.state = IDLE
            self.awready = self.wready = self.bvalid = self.arready = self.rvalid = 0
            self.bresp = self.rresp = 0
            self.rdata = (0, 0)
            self.request = 0
            self.load_start = 0
            return
        state = self.state
        if state is None:
            self.slave_unknown()
            return

        self.load_start = 0
        if state == IDLE:
            if inputs["s_axil_awvalid"] and inputs["s_axil_wvalid"]:
                self.awready = self.wready = 1
                self.state = WRITE
            elif inputs["s_axil_arvalid"]:
                self.arready = 1
                self.state = READ
        elif state == WRITE:
            self.awready = self.wready = 0
            if self.handshake_taken():
                self.write_check(inputs, core_reset)
        elif state == READ:
            self.arready = 0
            if self.handshake_taken():
                self.read_check(inputs, core_reset)
        elif state in (WWAIT, RWAIT):
            if self.engine is None:
                self.slave_unknown()
            elif self.engine == ENGINE_ACK:
                self.request = 0
                self.respond(state, OKAY, self.engine_half)
            elif core_reset is None:
                self.slave_unknown()
            elif core_reset == 1:
                self.request = 0
                self.respond(state, SLVERR, (0, 0))
        elif state == BRESP:
            if inputs["s_axil_bready"]:
                self.bvalid = 0
                self.state = IDLE
        elif state == RRESP:
            if inputs["s_axil_rready"]:
                self.rvalid = 0
                self.state = IDLE

    def handshake_taken(self):
        """At a WRITE or READ edge the handshake took place only if port_enable is high. With
        cfg_rst_n asserted since the IDLE edge the slave goes back to IDLE and does nothing."""
        if self.port_enable is None:
            self.slave_unknown()
            return False
        if self.port_enable == 0:
            self.state = IDLE
            return False
        return True

    def respond(self, state, response, data):
        if state in (WRITE, WWAIT):
            self.bvalid = 1
            self.bresp = response
            self.state = BRESP
        else:
            self.rvalid = 1
            self.rresp = response
            self.rdata = data
            self.state = RRESP

    def write_check(self, inputs, core_reset):
        address = inputs["s_axil_awaddr"] & 0x1FFC
        data = inputs["s_axil_wdata"] & 0xFFFFFFFF
        load = address == LOAD_ADDRESS
        if address >= UNMAPPED_BASE:
            response = DECERR
        elif inputs["s_axil_wstrb"] != 0xF:
            response = SLVERR
        elif address in (STATUS_ADDRESS, ID_ADDRESS):
            response = SLVERR
        elif core_reset is None or (load and self.busy is None):
            self.slave_unknown()
            return
        elif core_reset == 1:
            response = SLVERR
        elif load and self.busy == 1:
            response = SLVERR
        elif load and data > PROFILES - 1:
            response = SLVERR
        elif load:
            response = OKAY
            self.load_start = 1
            self.start_profile = data
        else:
            self.request = 1
            self.request_write = 1
            self.request_data = data
            self.set_request_address(address)
            self.state = WWAIT
            return
        self.respond(WRITE, response, None)

    def read_check(self, inputs, core_reset):
        address = inputs["s_axil_araddr"] & 0x1FFC
        if address >= UNMAPPED_BASE:
            response, data = DECERR, (0, 0)
        elif address < LOAD_ADDRESS:
            if core_reset is None:
                self.slave_unknown()
                return
            if core_reset == 0:
                self.request = 1
                self.request_write = 0
                self.set_request_address(address)
                self.state = RWAIT
                return
            response, data = SLVERR, (0, 0)
        elif address == LOAD_ADDRESS:
            response, data = OKAY, (0, 0)
        elif address == STATUS_ADDRESS:
            status = self.status()
            response = OKAY
            data = (0, 0xFFFFFFFF) if status is None else (status, 0)
        else:
            response, data = OKAY, (0x4E4E0100 | self.hidden, 0)
        self.respond(READ, response, data)

    def set_request_address(self, address):
        self.request_sram = address >> 11
        self.request_word = (address >> 3) & 0xFF
        self.request_half = (address >> 2) & 1
