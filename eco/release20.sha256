# sha256 of release 2.0's routed DEF (commit 1d11b8f), the layout of run signoff-10
# and of the release run release-2.0, as make release-2.0-layout rebuilds it.
# The path is relative to the release's build folder, build/release-2.0/build.
6bbd1214ce6823863d45d591794654316fa458835cb9a276a4a94066d879bbaa  pnr/eco.def
