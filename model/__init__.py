# Hawfinch-CSI reference model

from .core import Core
from .evaluate import best_w2, capacity, metrics, rank1_metric, rank2_det, rank2_metric
from .fixed import COS_ROM, LOG2_TABLE, SIN_ROM, cmul, log2q, sat
from .frontend import entry_index, entry_location, pack_beat, unpack_beat
from .schedule import schedule
from .transform import BeamTerms, group_terms, hermitian, load_snapshot, pack_terms

__all__ = [
    "Core", "best_w2", "capacity", "metrics", "rank1_metric", "rank2_det", "rank2_metric",
    "COS_ROM", "LOG2_TABLE", "SIN_ROM", "cmul", "log2q", "sat",
    "entry_index", "entry_location", "pack_beat", "unpack_beat", "schedule",
    "BeamTerms", "group_terms", "hermitian", "load_snapshot", "pack_terms",
]
