# ---------------------------------------------------------------------------
# registers.py  Register map and staged settings
# ---------------------------------------------------------------------------

from dataclasses import dataclass, fields
from typing import NamedTuple

from model.fixed import COEFFICIENT_WIDTH, to_signed, to_unsigned
from model.tracker import TrackerSettings

ERROR_BEAT_COUNT = 0x1
ERROR_SUBCARRIER = 0x2


class Register(NamedTuple):
    address: int
    name:    str
    access:  str
    reset:   int
    mask:    int


@dataclass
class Settings(TrackerSettings):
    """Active set sampled by one tile at its correlation start"""
    c0: int = 205       # signed Q1.9
    c1: int = 102
    c2: int = 51

    @property
    def coefficients(self):
        return (self.c0, self.c1, self.c2)


def pack_smoother(c0, c1, c2):
    return (
        to_unsigned(c0, COEFFICIENT_WIDTH)
        | to_unsigned(c1, COEFFICIENT_WIDTH) << 10
        | to_unsigned(c2, COEFFICIENT_WIDTH) << 20
    )


def unpack_smoother(value):
    return tuple(to_signed(value >> shift, COEFFICIENT_WIDTH) for shift in (0, 10, 20))

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

DEFAULTS = Settings()
FULL     = 0xFFFFFFFF

REGISTERS = (
    Register(0x00, "ID",             "RO",  0x4A434501,  FULL),
    Register(0x01, "STATUS",         "RO",  0,           0x3),
    Register(0x02, "ERROR",          "W1C", 0,           0x3),
    Register(0x03, "TILES",          "RO",  0,           FULL),
    Register(0x04, "THRESHOLD",      "RW",  DEFAULTS.threshold, 0xFFFF),
    Register(0x05, "SMOOTHER",       "RW",  pack_smoother(*DEFAULTS.coefficients), 0x3FFFFFFF),
    Register(0x06, "KALMAN_Q_PHASE", "RW",  DEFAULTS.kalman_q_phase, FULL),
    Register(0x07, "KALMAN_Q_STEP",  "RW",  DEFAULTS.kalman_q_step,  FULL),
    Register(0x08, "KALMAN_R",       "RW",  DEFAULTS.kalman_r,       FULL),
    Register(0x09, "KALMAN_P_STEP",  "RW",  DEFAULTS.kalman_p_step,  FULL),
    Register(0x0F, "COMMIT",         "WO",  0,           0),
)

BY_ADDRESS = {register.address: register for register in REGISTERS}
BY_NAME    = {register.name: register for register in REGISTERS}
STAGED     = tuple(register for register in REGISTERS if register.access == "RW")

# Kalman registers map one to one onto the tracker's settings fields
KALMAN_FIELDS = {
    "KALMAN_Q_PHASE": "kalman_q_phase",
    "KALMAN_Q_STEP":  "kalman_q_step",
    "KALMAN_R":       "kalman_r",
    "KALMAN_P_STEP":  "kalman_p_step",
}
assert set(KALMAN_FIELDS.values()) == {
    field.name for field in fields(TrackerSettings) if field.name.startswith("kalman_")
}


def settings_from_registers(values):
    """Settings from a dict of register name to 32-bit value"""
    c0, c1, c2 = unpack_smoother(values["SMOOTHER"])
    kalman = {field: values[name] for name, field in KALMAN_FIELDS.items()}
    return Settings(threshold=values["THRESHOLD"], c0=c0, c1=c1, c2=c2, **kalman)


def registers_from_settings(settings):
    values = {name: getattr(settings, field) & FULL for name, field in KALMAN_FIELDS.items()}
    values["THRESHOLD"] = settings.threshold & 0xFFFF
    values["SMOOTHER"] = pack_smoother(*settings.coefficients)
    return values

# ---------------------------------------------------------------------------
# Register file
# ---------------------------------------------------------------------------


class RegisterFile:
    """Register contents as seen through the register port"""

    def __init__(self):
        self.reset()

    def reset(self):
        self.staged = {register.name: register.reset for register in STAGED}
        self.active = dict(self.staged)
        self.status = 0
        self.error = 0
        self.tiles = 0

    def read(self, address):
        register = BY_ADDRESS.get(address)
        if register is None or register.access == "WO":
            return 0
        if register.access == "RW":
            return self.staged[register.name]
        if register.name == "ID":
            return register.reset
        if register.name == "STATUS":
            return self.status & register.mask
        if register.name == "ERROR":
            return self.error
        return self.tiles

    def write(self, address, data, error_set=0):
        """One register write; error_set holds error bits set in the same cycle

        A set in the same cycle as a clear wins, so error_set is applied last.
        """
        register = BY_ADDRESS.get(address)
        if register is not None and register.access == "RW":
            self.staged[register.name] = data & register.mask
        elif register is not None and register.name == "COMMIT":
            self.active = dict(self.staged)
        elif register is not None and register.name == "ERROR":
            self.error &= ~data & register.mask
        self.error |= error_set & BY_NAME["ERROR"].mask

    def settings(self):
        """Snapshot of the active set, as a tile takes it at tile_start"""
        return settings_from_registers(self.active)

    def set_error(self, bits):
        self.error |= bits & BY_NAME["ERROR"].mask

    def count_tile(self):
        self.tiles = (self.tiles + 1) & FULL
