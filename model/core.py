# Core behaviour at beat level

from . import regs
from .frontend import SUBBANDS, CovarianceStore, unpack_beat
from .ideal import ideal_report
from .report import make_report


class Core:
    """Bit-exact behaviour of hawfinch_csi, item by item of the input stream.

    Reports are formed at once at the reference beat, which is what the ports
    show as long as register writes wait until no report runs.
    """

    def __init__(self, unknown_seed=None):
        self.regs = regs.Registers()
        self.store = CovarianceStore(unknown_seed)
        self.reports = []
        self.snapshots = []
        self.reset_core()

    def reset_core(self):
        self.store.reset()
        self.status = 0
        self.report_count = 0
        self.k = regs.reset_values()[regs.CTRL] & regs.CTRL_AVG_K
        self.config = regs.Config(regs.reset_values())
        self.in_occasion = False

    def reset_axi(self):
        self.regs.reset()

    def write(self, address, data, strobe=0xF):
        cleared = self.regs.write(address, data, strobe)
        self.status &= ~cleared

    def read(self, address):
        address &= 0xFFC
        if address == regs.ID:
            return regs.ID_VALUE
        if address == regs.STATUS:
            return self.status | self.store.snapshot_set << 9
        if address == regs.REPORT_COUNT:
            return self.report_count
        return self.regs.values.get(address, 0)

    def beat(self, data, carrier, subband, last=False, ref=False):
        """Offer one beat; returns the report that it starts, if any."""
        if subband > 12:
            self.status |= regs.STATUS_SIDEBAND_ERR
            return None
        if ref and not last:
            self.status |= regs.STATUS_SIDEBAND_ERR
            ref = False

        # Copy AVG_K at the first beat of an occasion
        if not self.in_occasion:
            if not self.regs.cfg_hold:
                self.k = self.regs.avg_k
            self.in_occasion = True

        if self.store.fold(unpack_beat(data), carrier, subband, self.k):
            self.status |= regs.STATUS_SATURATED

        if last:
            self.in_occasion = False
            self.store.end_run()
        if ref:
            return self.reference()
        return None

    def reference(self):
        self.store.swap()
        if not self.regs.cfg_hold:
            self.config = self.regs.config()
        flags, entries, ideal = self.store.snapshot()
        report = make_report(self.report_count, flags, entries, self.config)
        for carrier in report.carriers:
            if carrier.no_candidate:
                self.status |= regs.STATUS_NO_CANDIDATE
        self.reports.append(report)
        self.snapshots.append((flags, [list(e) for e in entries], [list(e) for e in ideal], self.config))
        self.report_count = (self.report_count + 1) & 0xFFFF
        self.status |= regs.STATUS_REPORT_DONE
        return report

    def run(self, items):
        """Apply stream items: ('beat', data, carrier, subband, last, ref) or ('write', address, data)."""
        for item in items:
            if item[0] == "write":
                self.write(item[1], item[2])
            else:
                self.beat(*item[1:])
        return self.reports

    def ideal(self, index=-1):
        """Ideal-path result of a report, from the same flags and configuration."""
        flags, _, ideal, config = self.snapshots[index]
        return ideal_report(flags, ideal, config)
