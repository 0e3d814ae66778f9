# Mutant survivors of sign-off's draws

.PHONY: survivor-proofs survivor-sweep

# Proofs that settle a survivor, each beside its control
survivor-proofs:
	bash tests/formal/run.sh r97 r97_every r97_regs r97_regs_any r97_mac r97_attention r97_attention_any m100

# Abort pauses on the RTL and on survivor 12 of sign-off's draw
survivor-sweep:
	bash tests/survivors/abort_sweep.sh 12
