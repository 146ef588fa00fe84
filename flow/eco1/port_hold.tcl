# Input ports' hold, read as sign-off reads it
