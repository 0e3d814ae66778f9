# Mutant survivors of sign-off's draws

.PHONY: survivor-proofs survivor-sweep

# Proofs that settle a survivor, each beside its control
survivor-proofs:
	bash tests/formal/run.sh r97 r97_every r97_regs r97_regs_any r97_mac r97_attention r97_attention_any \
	  m98 m98_order m98_free m98_beats m98_beats_few m98_conflict_few \
	  m100 m100_free m100_order m100_order_busy

# Abort pauses on the RTL and on survivor 12 of sign-off's draw
survivor-sweep:
	bash tests/survivors/abort_sweep.sh 12
