include Makefile.flow.mk
include flow/fdeq_slice.mk
include checks/checks.mk
