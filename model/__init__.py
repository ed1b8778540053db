import os

# keep NumPy's BLAS to one thread, the model is not heavy enough to gain
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

from .arith import pack_sample, pack_word, unpack_sample, unpack_word  # noqa: E402
from .channelizer import BeamResult, beam_frames, channel_stream, frame_residuals, run, run_beam  # noqa: E402
from .checks import checksum, energy, frame_verdict  # noqa: E402
from .distributor import Distributor, distribute  # noqa: E402
from .fft import fft_words, rev4  # noqa: E402
from .golden import coefficient_words, golden_words  # noqa: E402
from .polyphase import branch_outputs  # noqa: E402
from .prototype import coefficients, tap_matrix  # noqa: E402
from .secded import decode, encode  # noqa: E402
