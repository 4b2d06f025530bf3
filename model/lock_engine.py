from creq_model import (
    CTRL, CTRL_ADAPT, LOOP, LF_ADJUST, LF_STATE, MASK32, TAP_BASE, sat, rnd, wrap,
)

OFF = 0
SEARCH = 1
BOOST = 2
ADAPTIVE = 3

STABLE_STEPS = 50
STABLE_RANGE = 100
AVERAGE_STEPS = 25
ITERATION_STEPS = 50
HISTORY_WORDS = 64
SAVED_WORDS = 32
LF_WORD = 8
RETUNE_EDGES = 2

# engine register offsets
ENG_CTRL = 0x000
ENG_NSTART = 0x004
ENG_NMIN = 0x008
ENG_BOOST = 0x00C
CHANNEL_BASE = 0x020
CHANNEL_STRIDE = 0x20
CH_STATE = 0x0
CH_CENTRE = 0x4
CH_NTH = 0x8
CH_LIMITS = 0xC
CH_MEAN = 0x10
CH_EVENTS = 0x14

IRQ_LOCK = 0
IRQ_REACQ = 4
IRQ_ROLLBACK = 8
IRQ_START_FAIL = 12


class ChannelState:
    def __init__(self):
        self.clear()

    def clear(self):
        self.mode = OFF
        self.stable = 0
        self.previous = None
        self.window = []
        self.nth = 0
        self.nprev = 0
        self.steps = 0
        self.mvmax = 0
        self.last_mvmax = 0
        self.last_mean = 0
        self.saved = False
        self.failure = False
        self.upper = 32767
        self.lower = -32768

    def search(self):
        self.mode = SEARCH
        self.stable = 0
        self.previous = None
        self.window = []
        self.steps = 0
        self.saved = False
        self.failure = False
        self.upper = 32767
        self.lower = -32768


class LockEngine:
    def __init__(self, channels):
        self.channels = channels
        self.enable = 0
        self.nstart = 64
        self.nmin = 2
        self.boost_word = 0x1002
        self.centre = [0] * len(channels)
        self.retunes = [None] * len(channels)
        self.irq_status = 0
        self.irq_enable = 0
        self.history = [[0] * HISTORY_WORDS for _ in channels]
        self.history_pointer = [0] * len(channels)
        self.saved_words = [[0] * SAVED_WORDS for _ in channels]
        self.rollbacks = [0] * len(channels)
        self.narrowings = [0] * len(channels)
        self.returns = [0] * len(channels)
        self.state = [ChannelState() for _ in channels]
        self.trace = []

    @property
    def boost_shift(self):
        return self.boost_word & 3

    @property
    def boost_steps(self):
        return (self.boost_word >> 8) & 0xFF

    @property
    def floor(self):
        return max(1, self.nmin)

    def outputs(self, c):
        state = self.state[c]
        boosting = state.mode == BOOST and self.retunes[c] is None
        return self.centre[c] & MASK32, self.boost_shift if boosting else 0, state.upper, state.lower

    # register access
    def write(self, offset, data):
        data &= MASK32
        if offset == ENG_CTRL:
            for c, state in enumerate(self.state):
                bit = (data >> c) & 1
                if bit and state.mode == OFF:
                    state.search()
                elif not bit:
                    state.clear()
            self.enable = data & 0xF
        elif offset == ENG_NSTART:
            self.nstart = data & 0xFFFF
        elif offset == ENG_NMIN:
            self.nmin = data & 0xFFFF
        elif offset == ENG_BOOST:
            self.boost_word = data & 0xFF03
        else:
            c, field = self.channel_register(offset)
            if field != CH_CENTRE:
                raise ValueError("read-only or unmapped engine register 0x%03x" % offset)
            self.centre[c] = wrap(data, 32)

    def read(self, offset):
        if offset == ENG_CTRL:
            return self.enable
        if offset == ENG_NSTART:
            return self.nstart
        if offset == ENG_NMIN:
            return self.nmin
        if offset == ENG_BOOST:
            return self.boost_word
        c, field = self.channel_register(offset)
        state = self.state[c]
        if field == CH_STATE:
            return (state.mode | state.saved << 2 | state.failure << 3
                    | state.stable << 8 | state.steps << 16)
        if field == CH_CENTRE:
            return self.centre[c] & MASK32
        if field == CH_NTH:
            return (state.nth & 0xFFFF) | (state.nprev & 0xFFFF) << 16
        if field == CH_LIMITS:
            return (state.lower & 0xFFFF) | (state.upper & 0xFFFF) << 16
        if field == CH_MEAN:
            return (state.last_mean & 0xFFFF) | (state.last_mvmax & 0xFFFF) << 16
        return (self.rollbacks[c] & 0xFF | (self.narrowings[c] & 0xFF) << 8
                | (self.returns[c] & 0xFF) << 16)

    def channel_register(self, offset):
        c, field = divmod(offset - CHANNEL_BASE, CHANNEL_STRIDE)
        if offset < CHANNEL_BASE or c >= len(self.channels) or field > CH_EVENTS or field % 4:
            raise ValueError("unmapped engine register 0x%03x" % offset)
        return c, field

    # one mean of one channel, after the two-state algorithm of Adaptive phase error reduction
    # in QAM carrier recovery, section Proposed CR architecture
    def take(self, c, mean, saturated):
        state = self.state[c]
        if state.mode == OFF:
            return
        self.history[c][self.history_pointer[c]] = mean & 0xFFFF
        self.history_pointer[c] = (self.history_pointer[c] + 1) % HISTORY_WORDS
        state.last_mean = mean

        if state.mode == SEARCH:
            self.search_step(c, state, mean)
        elif state.mode == BOOST:
            state.steps += 1
            if state.steps >= self.boost_steps:
                self.enter_adaptive(c, state)
        else:
            self.adaptive_step(c, state, mean, saturated)

    def search_step(self, c, state, mean):
        state.window = (state.window + [mean])[-STABLE_STEPS:]
        if state.previous is None:
            state.previous = mean
            return
        if abs(mean - state.previous) < STABLE_RANGE:
            state.stable += 1
        else:
            state.stable = 0
        state.previous = mean
        if state.stable < STABLE_STEPS:
            return

        # initial lock
        average = rnd(2621 * sum(state.window[-AVERAGE_STEPS:]), 16)
        gain = min(16, (self.channels[c].read(LOOP) >> 8) & 31)
        self.channels[c].write(LF_ADJUST, (average << 16) & MASK32)
        self.retunes[c] = (0, sat(self.centre[c] + (average << gain), 32))
        self.raise_irq(IRQ_LOCK, c)
        state.mode = BOOST
        state.steps = 0
        self.trace.append((c, "lock", average))

    def enter_adaptive(self, c, state):
        state.mode = ADAPTIVE
        state.steps = 0
        state.mvmax = 0
        state.failure = False
        state.nth = state.nprev = self.nstart
        self.set_limits(state)
        self.save(c)
        state.saved = True
        self.trace.append((c, "adaptive", state.nth))

    def adaptive_step(self, c, state, mean, saturated):
        if saturated:
            self.leave(c, state, "saturated")
            return
        state.steps += 1
        state.mvmax = max(state.mvmax, abs(mean))
        if state.steps < ITERATION_STEPS:
            return

        # end of iteration
        mvmax = state.mvmax
        state.last_mvmax = mvmax
        state.steps = 0
        state.mvmax = 0
        if mvmax > 2 * state.nth:
            if state.nth != self.nstart:
                # narrowed, or ENG_NSTART rewritten since: the flag stays as it is
                state.nth, state.nprev = state.nprev, self.nstart
            else:
                if state.failure:
                    self.leave(c, state, "rollback")
                    return
                state.failure = True
            if state.failure:
                # a rollback that leaves the flag set
                self.raise_irq(IRQ_START_FAIL, c)
            if state.saved:
                self.restore(c)
            self.rollbacks[c] += 1
            self.raise_irq(IRQ_ROLLBACK, c)
            self.trace.append((c, "rollback", state.nth))
        else:
            if mvmax < state.nth and state.nth > self.floor:
                state.nprev = state.nth
                state.nth = max(self.floor, (3 * state.nth) >> 2)
                self.narrowings[c] += 1
                self.trace.append((c, "narrow", state.nth))
            self.save(c)
            state.saved = True
            state.failure = False
        self.set_limits(state)

    def leave(self, c, state, cause):
        state.search()
        self.returns[c] += 1
        self.raise_irq(IRQ_REACQ, c)
        self.trace.append((c, "search", cause))

    def set_limits(self, state):
        state.upper = sat(state.nth, 16)
        state.lower = sat(-state.nth, 16)

    # one rising edge of clk
    def clock(self):
        for c, retune in enumerate(self.retunes):
            if retune is None:
                continue
            edges, word = retune
            edges += 1
            if edges == RETUNE_EDGES:
                self.centre[c] = word

            # the sequence ends one edge after the load, and the boost waits for that, so
            # that it never scales the retuned amount while the filter still holds it
            self.retunes[c] = (edges, word) if edges <= RETUNE_EDGES else None

    def raise_irq(self, base, c):
        self.irq_status |= 1 << (base + c)

    # last-locked memory
    def save(self, c):
        channel = self.channels[c]
        ctrl = channel.read(CTRL)
        channel.write(CTRL, ctrl & ~CTRL_ADAPT)
        channel.drain()
        words = self.saved_words[c]
        for k in range(channel.taps):
            tap_i = channel.read(TAP_BASE + 8 * k) & 0x7FFFFF
            tap_q = channel.read(TAP_BASE + 8 * k + 4) & 0x7FFFFF
            words[k] = tap_i | tap_q << 32
        words[LF_WORD] = channel.read(LF_STATE)
        channel.write(CTRL, ctrl)

    def restore(self, c):
        channel = self.channels[c]
        ctrl = channel.read(CTRL)
        channel.write(CTRL, ctrl & ~CTRL_ADAPT)
        channel.drain()
        words = self.saved_words[c]
        for k in range(channel.taps):
            channel.write(TAP_BASE + 8 * k, words[k] & 0x7FFFFF)
            channel.write(TAP_BASE + 8 * k + 4, (words[k] >> 32) & 0x7FFFFF)
        channel.write(LF_STATE, words[LF_WORD])
        channel.write(CTRL, ctrl)
