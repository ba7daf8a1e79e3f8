"""Bit-exact reference model of the readout discriminator."""
import os

# Single-threaded BLAS keeps trained weights identical from run to run, so
# regenerated test cases compare byte for byte with the committed ones.
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")
