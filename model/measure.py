# ============================================================================
# measure.py : bit-exact model of the symbol measurement
# ============================================================================

EVM_POINT = 0x01
EVM_AVG   = 0x02
REGION    = 0x04
MAGNITUDE = 0x08
BURST     = 0x10
OVERRUN   = 0x20


class Measure:

    def __init__(self, limit_table, avg_limit=0xFFFF, mag_limit=0x7FFF, region_mask=0, burst_len=0):
        self.limit_table = list(limit_table)
        self.avg_limit   = avg_limit
        self.mag_limit   = mag_limit
        self.region_mask = region_mask
        self.burst_len   = burst_len
        self.average     = 0
        self.run_length  = 0
        self.index       = 0

    def arm(self):
        self.index = 0

    def push(self, symbol):
        distance_i = symbol["z_i"] - symbol["d_i"]
        distance_q = symbol["z_q"] - symbol["d_q"]
        error      = distance_i * distance_i + distance_q * distance_q
        error16    = min(error >> 10, 0xFFFF)

        point  = symbol["point"]
        entry  = self.limit_table[point] & 0xFFFF
        limit  = entry & 0xFFF
        region = entry >> 12

        cause = 0

        # point limit
        evm_point = error16 > (limit << 4)
        if evm_point:
            cause |= EVM_POINT

        # running average
        self.average = self.average + ((error16 - self.average) >> 4)
        if self.average > self.avg_limit:
            cause |= EVM_AVG

        # region
        if (self.region_mask >> region) & 1:
            cause |= REGION

        # magnitude
        if abs(symbol["z_i"]) > self.mag_limit or abs(symbol["z_q"]) > self.mag_limit:
            cause |= MAGNITUDE

        # burst of point violations; a run past 255 holds at 255 and fires no more
        if not evm_point:
            self.run_length = 0
        elif self.run_length < 255:
            self.run_length += 1
            if self.burst_len != 0 and self.run_length == self.burst_len:
                cause |= BURST

        # overrun
        if symbol["overrun"]:
            cause |= OVERRUN

        index      = self.index
        self.index = (self.index + 1) & 0xFFFFFFFF
        word       = (error16 << 16) | (point << 8) | (region << 4) | (cause & 0xF)

        return {"cause": cause, "index": index, "word": word}
