# expect: _063759_ is not a spare cell
connect _063759_/A _013044_
