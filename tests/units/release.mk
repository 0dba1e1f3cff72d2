# the release that the unit proofs and lockstep runs hold rtl/ to, kept in tests/ by scripts/release_units.sh
RELEASE := 2.1
RELEASE_SUFFIX := $(subst .,_,_$(RELEASE))
RELEASE_DIR := tests/release$(RELEASE_SUFFIX)
RELEASE_RTL = $(shell cat $(RELEASE_DIR)/files.f)

# a copy of rtl/ in FOLDER/rtl with one change to FILE, which must match: $(call rtl-with-change,FOLDER,FILE,VARIABLE)
# VARIABLE names the variable that holds the sed script, because a script may hold commas
define rtl-with-change
rm -rf $(1)
mkdir -p $(1)
cp -r rtl $(1)/rtl
sed -i "$($(3))" $(1)/rtl/$(2)
diff rtl/$(2) $(1)/rtl/$(2) | grep '^[<>]' || { echo "the change to $(2) matched nothing"; exit 1; }
endef
