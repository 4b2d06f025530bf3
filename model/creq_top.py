from creq_model import AccessError, Channel, MASK32, N_TAPS, SINE_BASE
from lock_engine import LockEngine

CHANNELS = 4
ENGINE_BASE = 0x1000
BROADCAST_BASE = 0x2000
BROADCAST_SINE = 0x2400
BROADCAST_END = 0x2800
CHANNEL_BASE = 0x4000
CHANNEL_STRIDE = 0x1000

ID = 0x000
CONFIG = 0x004
STATUS = 0x008
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
ID_VALUE = 0x43524551
REVISION = 1


class Top:
    def __init__(self, taps=N_TAPS):
        self.channels = [Channel(taps) for _ in range(CHANNELS)]
        self.engine = LockEngine(self.channels)

    @property
    def ready(self):
        return all(channel.ready for channel in self.channels)

    # bus access
    def write(self, address, data):
        data &= MASK32
        if address < ENGINE_BASE:
            if address == IRQ_STATUS:
                self.engine.irq_status &= ~data
            elif address == IRQ_ENABLE:
                self.engine.irq_enable = data & 0xFFFF
            else:
                raise AccessError("read-only or unmapped top register 0x%03x" % address)
        elif address < BROADCAST_BASE:
            try:
                self.engine.write(address - ENGINE_BASE, data)
            except ValueError as error:
                raise AccessError(str(error))
        elif BROADCAST_SINE <= address < BROADCAST_END:
            refused = None
            for channel in self.channels:
                try:
                    channel.write(SINE_BASE + address - BROADCAST_SINE, data)
                except AccessError as error:
                    refused = error
            if refused:
                raise refused
        elif CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE:
            c, offset = divmod(address - CHANNEL_BASE, CHANNEL_STRIDE)
            self.channels[c].write(offset, data)
        else:
            raise AccessError("unmapped address 0x%04x" % address)

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CONFIG:
            return self.channels[0].taps | CHANNELS << 4 | REVISION << 8
        if address == STATUS:
            ready = [channel.ready for channel in self.channels]
            return int(all(ready)) | sum(bit << (4 + c) for c, bit in enumerate(ready))
        if address == IRQ_STATUS:
            return self.engine.irq_status
        if address == IRQ_ENABLE:
            return self.engine.irq_enable
        if ENGINE_BASE <= address < BROADCAST_BASE:
            try:
                return self.engine.read(address - ENGINE_BASE)
            except ValueError as error:
                raise AccessError(str(error))
        if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE:
            c, offset = divmod(address - CHANNEL_BASE, CHANNEL_STRIDE)
            return self.channels[c].read(offset)
        raise AccessError("unreadable address 0x%04x" % address)

    @property
    def irq(self):
        return int(self.engine.irq_status & self.engine.irq_enable != 0)

    # one rising edge of clk
    def step(self, pairs):
        self.engine.clock()
        symbols = []
        for c, channel in enumerate(self.channels):
            ack = 0
            if channel.lock_valid and self.engine.state[c].mode:
                self.engine.take(c, channel.lock_mean, channel.lock_sat)
                ack = 1
            channel.set_lock_inputs(*self.engine.outputs(c))
            symbols.append(channel.step(*pairs[c], ack=ack))
        return symbols

    def walk(self):
        while not self.ready:
            self.step([()] * CHANNELS)
