"""Host side of the readout discriminator."""
