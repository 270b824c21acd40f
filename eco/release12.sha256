# sha256 of release 1.2's routed DEF (eco.def), as make builds it from rtl/ and flow/.
# It is the layout of run signoff-8 and of the release run's rebuild of commit ce4962e.
# Release 1.3 is an ECO on this layout; make check-release12 holds a rebuilt DEF to it.
06f4f5f7717ee55b95e794435da50b24d8e4eed8221e629ac6d8e1ea016fa953  eco.def
