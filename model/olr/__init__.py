from . import control, framing, link, rs, spi, tones
from .control import BIT_SWAP, SOS, SRA, check_table, derive, set_registers
from .framing import RESET_EPOCH, RESET_SET, Epoch, ParamSet, build_codeword, interleave, line_sources, next_epoch
from .link import ReceiveError, Swap, SwapRefused, TableRejected, receive, transmit
from .tones import entry, pack_table, spread_table, tone_bytes, tone_words, unpack_table
