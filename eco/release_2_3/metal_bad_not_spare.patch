# expect: _052335_ is not a spare cell
connect _052335_/A _001362_
