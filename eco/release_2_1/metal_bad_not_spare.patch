# expect: _071607_ is not a spare cell
connect _071607_/A _020609_
