include Makefile.flow.mk
