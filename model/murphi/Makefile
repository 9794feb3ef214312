# Stand-alone entry, run from the repository root as make -C model/murphi model
MODEL_BUILD := ../../build/murphi
include model.mk
