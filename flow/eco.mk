# SOURCES OF THE RELEASE
# The frozen RTL and bench stay in rtl/ and tb/. The changes since release 1.2
# are patches on copies of them in build/eco, which both levels build from. A
# copy is rewritten only where its content changed, so the stages after it
# keep their dates.
ECO_WORK ?= $(CURDIR)/build/eco
ECO_PATCHES = $(wildcard eco/*.patch)

.PHONY: eco-sources

eco-sources:
	rm -rf $(ECO_WORK)/stage
	mkdir -p $(ECO_WORK)/stage $(ECO_WORK)/rtl $(ECO_WORK)/tb
	cp -r rtl tb $(ECO_WORK)/stage/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_WORK)/stage -p1 -s -N --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO_WORK)/stage/rtl/ $(ECO_WORK)/rtl/
	rsync -rc --delete $(ECO_WORK)/stage/tb/ $(ECO_WORK)/tb/
