# Turns the store's MY macros to R0, so that their pins face away from the channels.
/ fakeram_256x128 + /s/ ) FN ;$/ ) N ;/
