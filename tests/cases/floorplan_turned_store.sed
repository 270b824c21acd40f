# Turns the store's MY macros to R0, so that their pins face away from the channels.
/ fakeram[0-9]*_256x[0-9]* + /s/ ) FN ;$/ ) N ;/
