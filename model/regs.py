# Register file

ID = 0x000
CTRL = 0x004
STATUS = 0x008
REPORT_COUNT = 0x00C
RANK_MASK = 0x010
I1_MASK = 0x014
I2_MASK_P1 = 0x018
I2_MASK_P2 = 0x01C
CQI_TH_BASE = 0x040

ID_VALUE = 0x48435349
CQI_TH_RESET = (39, 60, 97, 154, 225, 301, 378, 490, 616, 699, 851, 999, 1158, 1310, 1422)

CTRL_AVG_K = 0x7
CTRL_CFG_HOLD = 0x100

STATUS_REPORT_DONE = 0x1
STATUS_SIDEBAND_ERR = 0x2
STATUS_SATURATED = 0x4
STATUS_NO_CANDIDATE = 0x8
STATUS_EVENTS = 0xF

# Writable fields per address
FIELD_MASKS = {
    CTRL: 0x107,
    RANK_MASK: 0x3,
    I1_MASK: 0xFFFFFFFF,
    I2_MASK_P1: 0xFFFFFFFF,
    I2_MASK_P2: 0xFFFFFFFF,
}
for _i in range(15):
    FIELD_MASKS[CQI_TH_BASE + 4 * _i] = 0x3FFF


def cqi_th_address(i):
    return CQI_TH_BASE + 4 * (i - 1)


def reset_values():
    values = {
        CTRL: 0x00000002,
        RANK_MASK: 0x3,
        I1_MASK: 0xFFFFFFFF,
        I2_MASK_P1: 0xFFFFFFFF,
        I2_MASK_P2: 0xFFFFFFFF,
    }
    for i, th in enumerate(CQI_TH_RESET, start=1):
        values[cqi_th_address(i)] = th
    return values


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class Config:
    """Core copy of the report configuration."""

    def __init__(self, values):
        self.rank_mask = values[RANK_MASK]
        self.i1_mask = values[I1_MASK]
        self.i2_mask_p1 = values[I2_MASK_P1]
        self.i2_mask_p2 = values[I2_MASK_P2]
        self.cqi_th = tuple(values[cqi_th_address(i)] for i in range(1, 16))

    def i1_mask_of(self, rank):
        return self.i1_mask >> (16 * (rank - 1)) & 0xFFFF

    def i2_mask_of(self, rank, pass_number):
        mask = self.i2_mask_p1 if pass_number == 1 else self.i2_mask_p2
        return mask >> (16 * (rank - 1)) & 0xFFFF

    def rank_allowed(self, rank):
        return bool(self.rank_mask >> (rank - 1) & 1)


class Registers:
    """Software-visible registers of the AXI4-Lite slave."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = reset_values()

    @property
    def avg_k(self):
        return self.values[CTRL] & CTRL_AVG_K

    @property
    def cfg_hold(self):
        return bool(self.values[CTRL] & CTRL_CFG_HOLD)

    def config(self):
        return Config(self.values)

    def write(self, address, data, strobe=0xF):
        """Store a write; returns the W1C bits written to STATUS."""
        address &= 0xFFC
        data &= strobe_mask(strobe)
        if address == STATUS:
            return data & STATUS_EVENTS
        if address in FIELD_MASKS:
            keep = self.values[address] & ~strobe_mask(strobe)
            self.values[address] = (keep | data) & FIELD_MASKS[address]
        return 0
